# ECO on the routed database: the last setup, hold and slew misses on extracted wires are repaired and
# only the nets whose pins changed are routed again

source $::env(FLOW_DIR)/common.tcl

load_stage_corners 8_route
set ::clock_tree_built 1
# The SDC counts the port budgets from the mean clock arrival when it is read, so a release that
# extracts as sign-off does (PARASITICS_EXTRACTOR) reads the routed wires first; read after them, the
# budgets moved port paths by up to 87 ps against sign-off's (run p22).
set early_parasitics [expr {[info exists ::env(PARASITICS_EXTRACTOR)] && $::env(PARASITICS_EXTRACTOR) ne ""}]
if {$early_parasitics} {
    read_corner_parasitics $::env(RESULTS_DIR)/9_eco_before.spef
}
read_constraints
set_routing_adjustments
set block [ord::get_db_block]

# Pins of each signal net with the places of their cells, to find the nets that the repair touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# misses on extracted wires
# An end counts as a miss below the target slack of its check, 0 unless a trial asks for more.
if {!$early_parasitics} {
    read_corner_parasitics $::env(RESULTS_DIR)/9_eco_before.spef
}
report_timing_by_corner eco_before
set misses 0
foreach corner {slow fast} {
    foreach side {max min} target [list $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_TARGET)] {
        incr misses [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                                  -endpoint_path_count 1 -slack_max $target]]
    }
}
set limits [sta::max_slew_violation_count]
incr limits [sta::max_capacitance_violation_count]
incr limits [sta::max_fanout_violation_count]
set report [open [report_file eco.rpt] w]
puts $report "before the ECO: $misses timing ends under the target, $limits slew, capacitance and fanout violations"

# A release that holds its next change to metal (ECO_MINIMAL = 1) repairs only the kinds of miss that
# it has, aims setup repair at ECO_SETUP_MARGIN, and keeps every cell that the repair leaves as it was
# in its place, so that only new and resized cells move and few nets are routed again.
set minimal [expr {[info exists ::env(ECO_MINIMAL)] && $::env(ECO_MINIMAL) eq "1"}]
if {$minimal} {
    set setup_misses 0
    set hold_misses 0
    foreach corner {slow fast} {
        incr setup_misses [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
                                        -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_TARGET)]]
        incr hold_misses [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                                       -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)]]
    }
}

# A release may give a scripted repair of its own (ECO_REPAIR_TCL), run after the timing repair with
# the cells that it leaves held; the stage then runs even with no timing miss.
set own_repair [expr {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""}]
if {$misses || $limits || $own_repair} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental

    # repair
    if {!$minimal} {
        repair_design
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
        repair_hold
        detailed_placement
    } else {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        if {$limits} {
            repair_design
        }
        if {$setup_misses} {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        }
        if {$hold_misses} {
            repair_hold
        }
        run_hook ECO_REPAIR_TCL
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                    && [dict get $masters $name] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        puts $report "repaired: setup [expr {$setup_misses ? "to $::env(ECO_SETUP_MARGIN) ns" : "not needed"}],\
            hold [expr {$hold_misses ? "yes" : "not needed"}], limits [expr {$limits ? "yes" : "not needed"}];\
            [llength $locked] cells held in place"
    }

    # Wires of the nets whose pins changed or moved are taken out and routed anew; the rest stay. The
    # nets are listed in eco_rerouted_nets.txt.
    set touched 0
    set rerouted [open [report_file eco_rerouted_nets.txt] w]
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $rerouted $name
        incr touched
    }
    close $rerouted
    global_route -end_incremental
    place_decaps
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_supply_pins
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [report_file eco_drc.rpt]
    if {[check_antennas -report_file [report_file eco_antennas.rpt]]} {
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc [report_file eco_drc.rpt]
    }
    global_connect
    check_supply_pins
    check_placement -verbose -report_file_name [report_file eco_placement_faults.rpt]
    puts $report "nets routed again: $touched"
} else {
    puts $report "nothing to repair; the routed database is taken as it is"
}
close $report

run_hook POST_ECO_TCL
save_stage 9_eco
save_def 9_eco
write_verilog $::env(RESULTS_DIR)/9_eco.v

# reports on extracted wires
read_corner_parasitics $::env(RESULTS_DIR)/9_eco.spef
report_timing_by_corner eco
write_endpoint_slacks eco
report_route 9_eco
report_clock_skew -setup > [report_file eco_skew.rpt]
report_clock_skew -hold >> [report_file eco_skew.rpt]
report_design_area > [report_file eco_area.rpt]
