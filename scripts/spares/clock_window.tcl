# Clock window of the spare flops (release 3.0), a report session run with openroad -exit
#
# Reads the layout (a DEF with the LEF files, or a database that this reader wrote), the slow corner's
# Liberty files, the functional constraints and the clock plan as the flow does once the tree is built
# (propagated clocks, wires estimated from the placement), holds both enables of every spare branch at 1
# (GATE of each regional gate spare_region<k>_cg and of each island gate spare_<island>_cg0), and checks
# that every spare flop's clock arrival (slow corner, rise, latest) lies within the window of the
# function flops' arrivals of the same clock. The window of a clock spans its function flops' arrivals,
# less the registers that the clock plan clocks late on purpose (the data banks' capture registers),
# which are reported apart; where that span is narrower than the tree's skew bound (CLOCK_WINDOW_SKEW,
# the flow's CTS_MAX_SKEW), the window is the bound centred on the function flops' median arrival, since
# the tree builder would have taken any arrival within it for a function flop. Spare flops beyond the
# span but within the window are listed. A failure of any part exits non-zero.
#
# Environment
#   CLOCK_WINDOW_LAYOUT   DEF or database (.odb) of a layout with its clock tree
#   CLOCK_WINDOW_LEFS     technology, cell and macro LEF files (for a DEF)
#   LIB_FILES             slow corner Liberty files
#   SDC_FILE              functional constraints
#   CLOCK_PLAN_FILE       the grade's clock plan, read after the constraints (may be empty)
#   SETRC_FILE, VIA_RESISTANCE, CORNER_CAP_SCALE, NUM_CORES   as the flow's settings give them
#   CLOCK_WINDOW_REPORT   report file
#   CLOCK_WINDOW_ARRIVALS optional: every register's arrival written to this file (TSV)
#   CLOCK_WINDOW_SKEW     the tree's skew bound in ns, the narrowest window (0: the span alone)
#   CLOCK_WINDOW_SKEW_ISLAND  self-test only: a delay cell is put in front of this island's clock gate

foreach variable {CLOCK_WINDOW_LAYOUT LIB_FILES SDC_FILE SETRC_FILE VIA_RESISTANCE CORNER_CAP_SCALE
                  NUM_CORES CLOCK_WINDOW_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "clock window: FAIL (no $variable given)"
        exit 1
    }
}
set skew_bound [expr {[info exists ::env(CLOCK_WINDOW_SKEW)] && $::env(CLOCK_WINDOW_SKEW) ne "" ?
                      double($::env(CLOCK_WINDOW_SKEW)) : 0.0}]
set skew_island [expr {[info exists ::env(CLOCK_WINDOW_SKEW_ISLAND)] ? $::env(CLOCK_WINDOW_SKEW_ISLAND) : ""}]
set skew_cell sg13g2_dlygate4sd3_1

set_thread_count $::env(NUM_CORES)

# Wire RC of the slow corner as the flow sets it: the platform's layer values with the capacitance
# scaled by the corner's factor, and the technology LEF's cut resistances for the vias. The flow's own
# procedure walks its tool's corner objects, which this session's timer gives as names only.
proc clock_window_wire_rc {} {
    set scale [dict get $::env(CORNER_CAP_SCALE) slow]
    set file [open $::env(SETRC_FILE)]
    set nominal [split [read $file] "\n"]
    close $file
    set count 0
    foreach line $nominal {
        if {[regexp {^set_(layer|wire)_rc (.*) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind target res cap]} {
            set_${kind}_rc {*}$target -resistance $res -capacitance [expr {$cap * $scale}]
            incr count
        }
    }
    if {!$count} {
        error "clock window: no layer or wire RC in $::env(SETRC_FILE)"
    }
    set ohms_per_unit [sta::resistance_ui_sta 1.0]
    foreach {via ohms} $::env(VIA_RESISTANCE) {
        set_layer_rc -via $via -resistance [expr {$ohms / $ohms_per_unit}]
    }
}

# layout and libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set layout $::env(CLOCK_WINDOW_LAYOUT)
if {![file exists $layout]} {
    puts "clock window: FAIL (no layout $layout)"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    if {![info exists ::env(CLOCK_WINDOW_LEFS)] || $::env(CLOCK_WINDOW_LEFS) eq ""} {
        puts "clock window: FAIL (a DEF needs CLOCK_WINDOW_LEFS)"
        exit 1
    }
    foreach lef $::env(CLOCK_WINDOW_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# self-test: a skewed branch, a delay cell between the island gate's CLK and the net that fed it
if {$skew_island ne ""} {
    set gate [$block findInst spare_${skew_island}_cg0]
    if {$gate eq "NULL"} {
        puts "clock window: FAIL (self-test: no island gate spare_${skew_island}_cg0)"
        exit 1
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $skew_cell] clock_window_skew]
    set skewed [odb::dbNet_create $block clock_window_skewed]
    $clock_pin disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $skewed
    $clock_pin connect $skewed
    lassign [$gate getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts "clock window: self-test, $skew_cell put between net [$feed getName] and spare_${skew_island}_cg0/CLK"
}

# Timing as the flow's stages after the tree, with propagated clocks and then the clock plan, which
# takes its ideal latencies off again. The test ports are held at 0 as sign-off reads the constraints,
# so that only the enables held below open the spare branches (their SCE is on the scan enable).
clock_window_wire_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_PLAN_FILE)] && $::env(CLOCK_PLAN_FILE) ne ""} {
    source $::env(CLOCK_PLAN_FILE)
}
estimate_parasitics -placement

# every spare branch open: the case value overrides the tie-low's constant on each GATE, which the
# timer would report once a gate
suppress_message STA 1521
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_region*_cg $name] || [string match spare_*_cg0 $name]} {
        set_case_analysis 1 [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == GATE"]
        incr held
    }
}

# registers that the clock plan clocks late on purpose
set planned [dict create]
if {[info commands ::clock_plan_macros] ne ""} {
    foreach entry [::clock_plan_macros] {
        lassign $entry macro master
        if {[dict get $::clock_plan_targets $master method] eq "late_capture"} {
            foreach pin [::clock_plan_capture_clock_pins $macro] {
                dict set planned [get_full_name [get_cells -of_objects $pin]] [get_full_name $macro]
            }
        }
    }
}

if {[info exists ::env(CLOCK_PLAN_FILE)] && $::env(CLOCK_PLAN_FILE) ne "" && ![dict size $planned]} {
    puts "clock window: FAIL (the clock plan names no late capture register)"
    exit 1
}

# the regional gate (or none) above each island gate, through the tree's buffers and inverters
proc clock_window_region {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "-"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "-"
        }
        set cell [$driver getInst]
        if {[string match spare_region*_cg [$cell getName]]} {
            return [string range [$cell getName] 6 end-3]
        }
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
            return "-"
        }
        set iterm [$cell findITerm A]
    }
    return "-"
}

# arrivals of every register's clock pin, rise, latest
set register_pattern {^sg13g2_(s?df|dl[hl])}
set unclocked {}
foreach clock {clk hclk} {
    set function_arrivals($clock) {}
    set planned_arrivals($clock) {}
    set spare_arrivals($clock) {}
}
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $register_pattern $master]} {
        continue
    }
    set name [$inst getName]
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
    if {![llength $pins]} {
        set pins [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name =~ GATE*"]
    }
    set pin [lindex $pins 0]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    set sta_name [get_full_name [get_cells $name]]
    if {[string match spare_* $name]} {
        set island [lindex [split $name _] 1]
        set gate [$block findInst spare_${island}_cg0]
        set region [expr {$gate eq "NULL" ? "-" : [clock_window_region $gate]}]
        lappend spare_arrivals($clock) [list $name $arrival $island $region]
        set kind spare
    } elseif {[dict exists $planned $sta_name]} {
        lappend planned_arrivals($clock) [list $name $arrival]
        set kind planned
    } else {
        lappend function_arrivals($clock) [list $name $arrival]
        set kind function
    }
    lappend rows [list $name $clock $kind $arrival]
}
if {[info exists ::env(CLOCK_WINDOW_ARRIVALS)] && $::env(CLOCK_WINDOW_ARRIVALS) ne ""} {
    set file [open $::env(CLOCK_WINDOW_ARRIVALS) w]
    puts $file "register\tclock\tkind\tarrival_ns"
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

# report
set problems {}
set lines {}
lappend lines "Clock window of the spare flops: [file normalize $layout]"
lappend lines "Slow corner, rise, latest arrival with propagated clocks and wires estimated from the placement;\
    scan_en at 0 and GATE held at 1 on $held spare clock gates; skew bound [format %.3f $skew_bound] ns"
if {$skew_island ne ""} {
    lappend lines "Self-test: $skew_cell in front of spare_${skew_island}_cg0/CLK"
}
if {!$held} {
    lappend problems "no spare clock gate (spare_region*_cg, spare_*_cg0) in the layout"
}
foreach entry $unclocked {
    lappend problems "register $entry"
}

proc clock_window_stats {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    set pick {{fraction} {upvar sorted sorted n n; lindex $sorted [expr {min($n - 1, int($fraction * ($n - 1) + 0.5))}]}}
    return [list $n [lindex $sorted 0] [apply $pick 0.01] [apply $pick 0.5] [apply $pick 0.99] [lindex $sorted end]]
}

foreach clock {clk hclk} {
    set function $function_arrivals($clock)
    set spares $spare_arrivals($clock)
    set late $planned_arrivals($clock)
    lappend lines ""
    if {![llength $function]} {
        lappend problems "clock $clock: no function flop with an arrival"
        continue
    }
    lassign [clock_window_stats [lmap entry $function {lindex $entry 1}]] n low p01 median p99 high
    set first [lindex [lsort -real -index 1 $function] 0 0]
    set last [lindex [lsort -real -index 1 $function] end 0]
    lappend lines [format "Clock %s: %d function flops, arrival min %.4f, 1%% %.4f, median %.4f, 99%% %.4f, max %.4f ns" \
        $clock $n $low $p01 $median $p99 $high]
    lappend lines "  earliest $first, latest $last"
    set window_low [expr {min($low, $median - $skew_bound / 2.0)}]
    set window_high [expr {max($high, $median + $skew_bound / 2.0)}]
    lappend lines [format "  span of the function flops %.4f to %.4f ns (%.4f ns), window %.4f to %.4f ns (%.4f ns)" \
        $low $high [expr {$high - $low}] $window_low $window_high [expr {$window_high - $window_low}]]
    if {[llength $late]} {
        lassign [clock_window_stats [lmap entry $late {lindex $entry 1}]] n_late late_low - late_median - late_high
        lappend lines [format "  apart: %d capture registers clocked late by the clock plan, arrival %.3f to %.3f ns (median %.3f)" \
            $n_late $late_low $late_high $late_median]
    }
    if {![llength $spares]} {
        lappend lines "  no spare flops on $clock"
        continue
    }
    # per region
    set by_region [dict create]
    foreach entry $spares {
        dict lappend by_region [lindex $entry 3] $entry
    }
    lappend lines [format "  %-10s %6s %9s %9s %9s %9s  %s" region flops min max below above result]
    lappend lines "  (below and above: ns beyond the span of the function flops)"
    foreach region [lsort -dictionary [dict keys $by_region]] {
        set members [dict get $by_region $region]
        set values [lmap entry $members {lindex $entry 1}]
        set sorted [lsort -real $values]
        set below [expr {$low - [lindex $sorted 0]}]
        set above [expr {[lindex $sorted end] - $high}]
        set outside {}
        set beyond 0
        foreach entry $members {
            set value [lindex $entry 1]
            if {$value < $window_low || $value > $window_high} {
                lappend outside $entry
            } elseif {$value < $low || $value > $high} {
                incr beyond
            }
        }
        set label [expr {$region eq "-" ? "(none)" : $region}]
        if {[llength $outside]} {
            set result "[llength $outside] outside the window"
        } elseif {$beyond} {
            set result "within the window, $beyond beyond the span"
        } else {
            set result "within the span"
        }
        lappend lines [format "  %-10s %6d %9.4f %9.4f %9.4f %9.4f  %s" $label [llength $members] [lindex $sorted 0] \
            [lindex $sorted end] [expr {max(0.0, $below)}] [expr {max(0.0, $above)}] $result]
        foreach entry $outside {
            lassign $entry name value island
            lappend problems [format "clock %s, region %s: %s (island %s) arrives at %.4f ns, outside the window %.4f to %.4f ns" \
                $clock $label $name $island $value $window_low $window_high]
        }
    }
}

if {$skew_island ne ""} {
    lappend lines ""
    set found 0
    foreach clock {clk hclk} {
        foreach entry $spare_arrivals($clock) {
            lassign $entry name value island
            if {$island eq $skew_island} {
                lappend lines [format "  self-test flop %s at %.4f ns" $name $value]
                incr found
            }
        }
    }
    if {!$found} {
        lappend problems "self-test: island $skew_island has no spare flop with an arrival"
    }
}

lappend lines ""
if {[llength $problems]} {
    lappend lines "clock window: FAIL ([llength $problems] problems)"
    foreach problem $problems {
        lappend lines "  - $problem"
    }
} else {
    lappend lines "clock window: PASS"
}
set file [open $::env(CLOCK_WINDOW_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
