# Spare flops' clock arrivals within the function flops' window, release 3.0 (closing ECO stage)
#
# The tree builder balances the spare branches, two clock gates deep, with the rest of the tree, but
# only within its own estimate: in run p34 the flops of two islands came out 9 to 21 ps before the
# earliest function flop of clk. On the routed layout, an island whose flops arrive early gets buffers
# in front of its clock gate, on the gated branch, which stays still at idle; the closing stage then
# legalizes and routes them with its own changes. Done after the tree instead, it gave 15 islands a
# buffer and moved the routes enough to cost 0.24 ns of setup (run p34). Arrivals are taken as the
# clock window check takes them, wires estimated from the placement, both enables of every spare
# branch held at 1 and the clock plan's late capture registers left out of the window. A flop late
# beyond the window is reported, since no buffer mends it, and the clock window check then fails.

set block [ord::get_db_block]
# Arrivals are brought this far inside the window.
set margin 0.01
set max_steps 6

# Wires are estimated from the placement, as the clock window check takes them; the stage's extracted
# wires come back at the end.
estimate_parasitics -placement

# every spare branch open, for this measurement only
suppress_message STA 1521
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_region*_cg $name] || [string match spare_*_cg0 $name]} {
        lappend held [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == GATE"]
    }
}
foreach pin $held {
    set_case_analysis 1 $pin
}

# registers that the clock plan clocks late on purpose
set planned [dict create]
foreach entry [::clock_plan_macros] {
    lassign $entry macro master
    if {[dict get $::clock_plan_targets $master method] eq "late_capture"} {
        foreach pin [::clock_plan_capture_clock_pins $macro] {
            dict set planned [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

proc spare_balance_arrival {name} {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "spare balance: no clock arrival at $name/CLK"
    }
    return [list [lindex [lmap clock [get_property $pin clocks] {get_name $clock}] 0] $arrival]
}

# The function flops' window of each clock, as the clock window check sets it: their span, at least
# the tree's skew bound centred on their median.
set function_arrivals [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
        continue
    }
    if {[dict exists $planned [get_full_name [get_cells $name]]]} {
        continue
    }
    lassign [spare_balance_arrival $name] clock arrival
    dict lappend function_arrivals $clock $arrival
}
set window [dict create]
dict for {clock arrivals} $function_arrivals {
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [expr {min([lindex $sorted 0], $median - $::env(CTS_MAX_SKEW) / 2.0)}]
    set high [expr {max([lindex $sorted end], $median + $::env(CTS_MAX_SKEW) / 2.0)}]
    dict set window $clock [list $low $high]
}

# islands, earliest flop first brought inside
set report [open [report_file spare_balance.rpt] w]
dict for {clock bounds} $window {
    puts $report [format "%s: window of the function flops %.3f to %.3f ns" $clock {*}$bounds]
}
set delays 0
# A buffer of the smallest drive is the finest step; the clock plan's delay cell is longer than
# the window (0.2 ns against 0.16 ns in run p34).
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach gate [$block getInsts] {
    if {![regexp {^spare_(\w+)_cg0$} [$gate getName] -> island]} {
        continue
    }
    set flops [lmap inst [$block getInsts] {expr {[string match spare_${island}_ff* [$inst getName]] ? [$inst getName] : [continue]}}]
    lassign [$gate getLocation] x y
    for {set step 0} {1} {incr step} {
        set arrivals [lmap flop $flops {lindex [spare_balance_arrival $flop] 1}]
        set clock [lindex [spare_balance_arrival [lindex $flops 0]] 0]
        lassign [dict get $window $clock] low high
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$latest > $high} {
            puts $report [format "island %s arrives at %.3f ns, after the %s window's end %.3f: no buffer mends it" \
                $island $latest $clock $high]
            break
        }
        if {$step == 0} {
            puts $report [format "island %s on %s: flops at %.3f to %.3f ns" $island $clock $earliest $latest]
        }
        if {$earliest >= $low + $margin} {
            break
        }
        if {$step == $max_steps} {
            error [format "spare balance: island %s still arrives at %.3f ns with %d delay cells" $island $earliest $step]
        }
        # The island gate is dont_touch from the tree on: it is freed for the rewiring alone.
        set cell island_clock_delay_${island}_$step
        set clock_iterm [$gate findITerm CLK]
        set feed [$clock_iterm getNet]
        set delay [odb::dbInst_create $block $delay_master $cell]
        set net [odb::dbNet_create $block ${cell}_net]
        $net setSigType CLOCK
        $gate setDoNotTouch 0
        $clock_iterm disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm X] connect $net
        $clock_iterm connect $net
        $gate setDoNotTouch 1
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        incr delays
        estimate_parasitics -placement
    }
    if {$step > 0} {
        puts $report [format "island %s: %d buffers, flops now at %.3f to %.3f ns" $island $step $earliest $latest]
    }
}
puts $report "buffers: $delays"
close $report

foreach pin $held {
    unset_case_analysis $pin
}
read_corner_parasitics $::env(RESULTS_DIR)/9_eco_before.spef
puts "spare balance: $delays buffers in front of island clock gates"
