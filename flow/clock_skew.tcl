# Planned clock arrivals at the SRAMs, built right after the clock tree and before its repair
#
# The clock plan (CLOCK_PLAN_FILE) gives each SRAM a lead of its A_CLK over the clock pins of the
# registers that capture its A_DOUT. Data banks get it from delay cells put in front of each capture
# gate's CLK pin, one at a time until the lead is met; the gate's leaf net keeps its fanout. Coefficient
# banks get it by moving A_CLK up the tree onto a net with room under the fanout limit, bare or behind a
# buffer of its own, whichever is first to meet the lead without a slower edge than the tree's worst
# clock pin. The leads are then measured at the slow corner, written to clock_plan.rpt, and any below
# its target stops the stage. With ::clock_plan_measure_only set to 1, as on a later stage's database, the
# script builds nothing and only measures, reports and checks.

if {![info exists ::clock_plan_targets] || [info commands ::clock_plan_macros] eq ""} {
    error "clock plan: CLOCK_PLAN_FILE was not read, so there are no targets"
}
set ::clock_skew_block [ord::get_db_block]
set building [expr {!([info exists ::clock_plan_measure_only] && $::clock_plan_measure_only)}]
# most delay cells in front of one gate, and most buffers that A_CLK climbs
set ::clock_skew_max_steps 6
# Leads are built this far over their targets, since each later edit loads the tree's shared nets a
# little more.
set ::clock_skew_build_margin 0.03

# odb instance of an STA object's name; odb keeps the escapes of the bracketed names
proc clock_skew_db_inst {name} {
    set inst [$::clock_skew_block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::clock_skew_block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "clock plan: no instance $name in the database"
    }
    return $inst
}

proc clock_skew_lib_cell {inst} {
    # Each corner has its own library, so a cell is found once for each.
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

# driver of the net on an input iterm: {kind inst_or_term}, kind buffer, inverter, gate, port or other
proc clock_skew_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list none NULL]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set lib_cell [clock_skew_lib_cell $inst]
        if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
            return [list gate $inst]
        }
        if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            return [list buffer $inst]
        }
        if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            return [list inverter $inst]
        }
        return [list other $inst]
    }
    return [list none NULL]
}

proc clock_skew_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock plan: [$inst getName] has no input"
}

# clock gate above a register's clock pin, through the tree's buffers
proc clock_skew_gate_of {clock_pin} {
    set iterm [[clock_skew_db_inst [get_full_name [get_cells -of_objects $clock_pin]]] findITerm CLK]
    for {set step 0} {$step < 50} {incr step} {
        lassign [clock_skew_driver $iterm] kind driver
        switch $kind {
            gate {
                return $driver
            }
            buffer - inverter {
                # the tree builder may put inverter pairs on a gated branch
                set iterm [clock_skew_input_iterm $driver]
            }
            default {
                set what [expr {$kind eq "other" ? " [$driver getName], [[$driver getMaster] getName]" : ""}]
                error "clock plan: the clock of [get_full_name $clock_pin] comes from no clock gate ($kind$what)"
            }
        }
    }
    error "clock plan: no clock gate found above [get_full_name $clock_pin]"
}

# Clock arrival in ns at the clock pin of each instance that has a check on one of the pins, at a
# corner: the early arrival (setup's capture) for max, the late one (hold's capture) for min.
proc clock_skew_arrivals {pins corner side} {
    set arrivals [dict create]
    if {![llength $pins]} {
        return $arrivals
    }
    foreach end [find_timing_paths -to $pins -scenes $corner -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        if {[$end is_unconstrained] || ![$end is_check]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects [$end pin]]]
        set arrival [sta::time_sta_ui [$end target_clk_delay]]
        if {![dict exists $arrivals $name]} {
            dict set arrivals $name $arrival
        } elseif {$side eq "max"} {
            dict set arrivals $name [expr {min([dict get $arrivals $name], $arrival)}]
        } else {
            dict set arrivals $name [expr {max([dict get $arrivals $name], $arrival)}]
        }
    }
    return $arrivals
}

# data inputs of the cells, whose checks give the arrival at their clock pin
proc clock_skew_data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {A_CLK CLK}} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# A_CLK's late arrival at a corner, the earliest arrival at the given capture registers, and the lead
proc clock_skew_lead {macro capture_cells corner} {
    set macro_name [get_full_name $macro]
    set late [clock_skew_arrivals [clock_skew_data_pins [list $macro]] $corner min]
    set early [clock_skew_arrivals [clock_skew_data_pins $capture_cells] $corner max]
    if {![dict exists $late $macro_name]} {
        error "clock plan: no timed input of $macro_name gives its clock arrival"
    }
    set capture_names [lmap cell $capture_cells {get_full_name $cell}]
    set missing [lmap name $capture_names {expr {[dict exists $early $name] ? [continue] : $name}}]
    if {[llength $missing]} {
        error "clock plan: [llength $missing] capture registers of $macro_name have no timed input, such as [lindex $missing 0]"
    }
    set arrivals [lmap name $capture_names {dict get $early $name}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set macro_arrival [dict get $late $macro_name]
    return [list $macro_arrival $first $last [expr {$first - $macro_arrival}]]
}

proc clock_skew_capture_cells {clock_pins} {
    set cells [dict create]
    foreach pin $clock_pins {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
    }
    return [dict values $cells]
}

# targets and capture registers of each SRAM
set plan {}
foreach entry [::clock_plan_macros] {
    lassign $entry macro master
    set target [dict get $::clock_plan_targets $master]
    set clock_pins [::clock_plan_capture_clock_pins $macro]
    if {![llength $clock_pins]} {
        error "clock plan: no capture register on the read data of [get_full_name $macro]"
    }
    lappend plan [list $macro $master [dict get $target lead] [dict get $target method] $clock_pins]
}
set macro_count 0
foreach inst [$::clock_skew_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[llength $plan] != $macro_count} {
    error "clock plan: [llength $plan] SRAMs have targets, the design has $macro_count"
}

# The worst slew at a clock pin of the tree bounds what a move of A_CLK may give it.
set ::clock_skew_slew_limit 0.0
foreach pin [get_pins -quiet */CLK] {
    if {[get_property $pin is_register_clock]} {
        set ::clock_skew_slew_limit [expr {max($::clock_skew_slew_limit, [get_property $pin slew_max])}]
    }
}

# data banks: delay cells in front of each capture gate
set delay_cells 0
set macro_index 0
foreach entry $plan {
    lassign $entry macro master lead method clock_pins
    incr macro_index
    if {$method ne "late_capture" || !$building} {
        continue
    }
    set by_gate [dict create]
    foreach pin $clock_pins {
        set gate [clock_skew_gate_of $pin]
        dict lappend by_gate [$gate getName] [get_cells -of_objects $pin]
    }
    set gate_index 0
    dict for {gate_name cells} $by_gate {
        incr gate_index
        set gate [$::clock_skew_block findInst $gate_name]
        set gate_pin [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == CLK"]
        set box [$gate getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        for {set step 0} {1} {incr step} {
            lassign [clock_skew_lead $macro $cells slow] macro_arrival first last measured
            puts [format "clock plan: %s with %d delay cells, lead %.3f ns" [get_full_name $gate_pin] $step $measured]
            if {$measured >= $lead + $::clock_skew_build_margin} {
                break
            }
            if {$step == $::clock_skew_max_steps} {
                error "clock plan: $::clock_skew_max_steps delay cells give [get_full_name $gate_pin] a lead of\
                    [format %.3f $measured] ns, under $lead"
            }
            set name capture_clock_delay_${macro_index}_${gate_index}_$step
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $gate_pin -location $location \
                -buffer_name $name -net_name ${name}_net
            # Repair would take the delay cell out again as a buffer that serves no limit.
            set driver [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]
            set_dont_touch [get_cells -of_objects $driver]
            incr delay_cells
            estimate_parasitics -placement
        }
    }
}

# coefficient banks: A_CLK up the tree
# Each try, nearest level first and each level bare before buffered, is taken back unless it meets
# the lead within the slew bound. A buffered try puts the tree's root buffer either at the driver of
# the net above, to drive the long wire to the macro alone, or at the macro's clock pin.
proc clock_skew_net_above {iterm levels} {
    for {set level 0} {$level < $levels} {incr level} {
        lassign [clock_skew_driver $iterm] kind driver
        if {$kind ne "buffer"} {
            return [list NULL NULL]
        }
        set iterm [clock_skew_input_iterm $driver]
    }
    return [list [$iterm getNet] $driver]
}

set moves 0
set macro_index 0
foreach entry $plan {
    lassign $entry macro master lead method clock_pins
    incr macro_index
    if {$method ne "early_macro" || !$building} {
        continue
    }
    set capture_cells [clock_skew_capture_cells $clock_pins]
    set db_macro [clock_skew_db_inst [get_full_name $macro]]
    set clock_iterm [$db_macro findITerm A_CLK]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    lassign [clock_skew_lead $macro $capture_cells slow] macro_arrival first last measured
    puts [format "clock plan: %s lead %.3f ns on the tree" [get_full_name $macro] $measured]
    if {$measured >= $lead + $::clock_skew_build_margin} {
        continue
    }
    set done 0
    for {set levels 1} {$levels <= $::clock_skew_max_steps && !$done} {incr levels} {
        lassign [clock_skew_net_above $clock_iterm $levels] upper upper_driver
        if {$upper eq "NULL"} {
            break
        }
        set sinks 0
        foreach load [$upper getITerms] {
            if {[$load isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks >= $::env(CTS_CLUSTER_SIZE)} {
            puts "clock plan: [$upper getName], $levels levels up, has no room under the fanout limit"
            continue
        }
        foreach buffered {0 1 2} {
            begin_trial
            $clock_iterm disconnect
            $clock_iterm connect $upper
            if {$buffered} {
                set box [expr {$buffered == 1 ? [$upper_driver getBBox] : [$clock_iterm getBBox]}]
                set name early_clock_driver_$macro_index
                insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $clock_pin \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name ${name}_net
                set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
                                                              -filter "direction == output"]]
            }
            estimate_parasitics -placement
            lassign [clock_skew_lead $macro $capture_cells slow] macro_arrival first last measured
            set slew [get_property $clock_pin slew_max]
            puts [format "clock plan: %s on %s, %d levels up%s: lead %.3f ns, slew %.3f ns" [get_full_name $macro] \
                      [$upper getName] $levels [lindex {"" ", buffered at the driver" ", buffered at the macro"} $buffered] \
                      $measured $slew]
            if {$measured >= $lead + $::clock_skew_build_margin && $slew <= $::clock_skew_slew_limit} {
                end_trial -keep
                incr moves
                set done 1
                break
            }
            end_trial -undo
        }
    }
    if {!$done} {
        error "clock plan: no net up to $::clock_skew_max_steps levels above A_CLK of [get_full_name $macro] gives a lead\
            of $lead ns within the tree's worst clock-pin slew of [format %.3f $::clock_skew_slew_limit] ns"
    }
}

# report and check at the slow corner
set failed {}
set report [open [report_file clock_plan.rpt] w]
puts $report "clock plan at the slow corner: A_CLK's late arrival against its capture registers' early arrivals, in ns"
puts $report "[expr {$building ? "built" : "measured only"}]: $delay_cells delay cells ($::env(CLOCK_DELAY_CELL)) in front of data-bank capture gates, $moves coefficient banks' A_CLK moved up the tree"
puts $report [format "%-34s %-12s %8s %9s %9s %7s %7s %s" SRAM method A_CLK "first reg" "last reg" lead target result]
foreach entry $plan {
    lassign $entry macro master lead method clock_pins
    lassign [clock_skew_lead $macro [clock_skew_capture_cells $clock_pins] slow] macro_arrival first last measured
    set result [expr {$measured >= $lead ? "met" : "MISSED"}]
    if {$measured < $lead} {
        lappend failed "[get_full_name $macro] [format %.3f $measured] < $lead"
    }
    puts $report [format "%-34s %-12s %8.3f %9.3f %9.3f %7.3f %7.3f %s" [get_full_name $macro] $method $macro_arrival \
                      $first $last $measured $lead $result]
}
close $report
if {[llength $failed]} {
    error "clock plan: leads under their targets: [join $failed {; }]"
}

# The groups are reported again after repair, by the POST_CTS_TCL hook.
source scripts/timing/clock_groups.tcl
