# Setup shared by the layout stages

set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc load_stage {database} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$database.odb
    set_corner_rc
}

# Setup at the slow corner and hold at both: the fast SRAM views, characterized at -55 C, pair with
# the -40 C cells.
proc load_stage_corners {database} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FILES_FAST) {
        read_liberty -corner fast $lib
    }
    read_db $::env(RESULTS_DIR)/$database.odb
    set_corner_rc
}

# Wire RC of each corner as sign-off takes it: the platform's layer values are the nominal ones, and
# capacitance is scaled by the corner's factor (max RC at slow, min RC at fast), resistance is not.
# Vias get the technology LEF's cut resistances, which the platform's values put ten times lower.
# A session of one corner times setup at slow and takes the slow factor.
proc set_corner_rc {} {
    set file [open $::env(SETRC_FILE)]
    set nominal [split [read $file] "\n"]
    close $file
    set ohms_per_unit [sta::resistance_ui_sta 1.0]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set scale [corner_cap_scale $corner]
        foreach line $nominal {
            if {[regexp {^set_(layer|wire)_rc (.*) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind target res cap]} {
                set_${kind}_rc {*}$target -resistance $res -capacitance [expr {$cap * $scale}] -corner $corner
            }
        }
        foreach {via ohms} $::env(VIA_RESISTANCE) {
            set_layer_rc -via $via -resistance [expr {$ohms / $ohms_per_unit}] -corner $corner
        }
    }
}

proc corner_cap_scale {corner} {
    set scales $::env(CORNER_CAP_SCALE)
    if {![dict exists $scales $corner]} {
        set corner slow
    }
    return [dict get $scales $corner]
}

# Extraction as sign-off runs it: the kit's rules at nominal with the LEF's cut resistances, written
# once, then read by each corner with its capacitance scaled through the SPEF's capacitance unit.
# With PARASITICS_EXTRACTOR = openroad (release 2.1) the block's DEF is extracted by openroad, as
# sign-off extracts it (flow/extract_def.tcl); the layout tool's own extractor gave 2.1% more
# capacitance and read the worst setup end of release 2.0 78 ps low (run p22).
proc read_corner_parasitics {spef} {
    if {[info exists ::env(PARASITICS_EXTRACTOR)] && $::env(PARASITICS_EXTRACTOR) eq "openroad"} {
        set def [file rootname $spef]_extract.def
        write_def $def
        set ::env(EXTRACT_DEF) $def
        set ::env(EXTRACT_SPEF) $spef
        exec $::env(OPENROAD) -no_splash -exit -no_init -threads $::env(NUM_CORES) \
            $::env(FLOW_DIR)/extract_def.tcl > [file rootname $spef]_extract.log 2>@1
        file delete $def
    } else {
        set tech [ord::get_db_tech]
        foreach {via ohms} $::env(VIA_RESISTANCE) {
            [$tech findLayer $via] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
        write_spef $spef
    }
    set file [open $spef]
    set text [read $file]
    close $file
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set scaled [file rootname $spef]_$corner.spef
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [corner_cap_scale $corner] PF\n" corner_text]} {
            error "parasitics: no capacitance unit of 1 PF in $spef"
        }
        set file [open $scaled w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $scaled
    }
}

# Decap cells go into the free row space ahead of detailed routing, up to the target capacitance:
# first within DECAP_CLOCK_DISTANCE of a clock buffer or clock gate, then among the MAC units' and the
# ring's cells, then anywhere. Fill cells take the gaps that are left.
proc place_decaps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(DECAP_CLOCK_DISTANCE) * $dbu)}]
    set bin [expr {20 * $dbu}]

    # cells by the row they stand in, macros and blockages apart, and where the clock cells and the
    # MAC and ring cells are
    set in_row [dict create]
    set obstacles {}
    set clock_cells [dict create]
    set unit_cells [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend in_row [$box yMin] [list [$box xMin] [$box xMax]]
        set name [$inst getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[string match clkbuf* $name] || [string match clkload* $name] || [string match *gcp* [$master getName]]} {
            dict lappend clock_cells [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
        }
        # Only the registers and gates keep their unit's name in the flat netlist.
        if {[string first . $name] < 0} {
            continue
        }
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        dict incr unit_cells $key,all
        if {[regexp {^(g_mac|u_ring)} $name]} {
            dict incr unit_cells $key,mac_ring
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # free slots of each row, filled with the widest decap that fits
    set masters [lmap {name cap} $::env(DECAP_CELLS) {list [[ord::get_db] findMaster $name] $cap}]
    set slots {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set busy [expr {[dict exists $in_row [$box yMin]] ? [dict get $in_row [$box yMin]] : {}}]
        foreach obstacle $obstacles {
            lassign $obstacle low bottom high top
            if {$bottom < [$box yMax] && $top > [$box yMin]} {
                lappend busy [list $low $high]
            }
        }
        lappend busy [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $busy] {
            lassign $span low high
            if {$high < [$box xMin] || $low > [$box xMax]} {
                continue
            }
            set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
            foreach pair $masters {
                lassign $pair master cap
                while {$x + [$master getWidth] <= $low} {
                    set rank [decap_rank $x [$box yMin] $reach $bin $clock_cells $unit_cells]
                    lappend slots [list $rank $x [$box yMin] [$row getOrient] $master $cap]
                    set x [expr {$x + [$master getWidth]}]
                }
            }
            set x [expr {max($x, $high)}]
        }
    }

    # the best slots first, up to the target
    set total 0.0
    set placed {0 0 1 0 2 0}
    set count 0
    foreach slot [lsort -integer -index 0 $slots] {
        lassign $slot rank x y orient master cap
        if {$total + $cap > $::env(DECAP_TARGET_PF) + 1e-9} {
            continue
        }
        set inst [odb::dbInst_create $block $master DECAP_[incr count]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set total [expr {$total + $cap}]
        dict incr placed $rank
    }
    global_connect
    puts [format "decaps: %.1f pF in %d cells, %d near the clock tree, %d among MAC and ring cells, %d elsewhere; %d slots free" \
              $total $count {*}[dict values $placed] [llength $slots]]
}

# 0 near a clock buffer or gate, 1 in a 20 um bin whose registers are mostly the MAC units' and the
# ring's, 2 elsewhere
proc decap_rank {x y reach bin clock_cells unit_cells} {
    set column [expr {$x / $reach}]
    set line [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$line + $dy}]
            if {![dict exists $clock_cells $key]} {
                continue
            }
            foreach point [dict get $clock_cells $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                    return 0
                }
            }
        }
    }
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {[dict exists $unit_cells $key,mac_ring] && 2 * [dict get $unit_cells $key,mac_ring] > [dict get $unit_cells $key,all]} {
        return 1
    }
    return 2
}

# The test ports are left free in the flow, so that scan shift paths are timed and repaired too.
# A grade with planned clock arrivals gives them in CLOCK_PLAN_FILE, read after the SDC.
proc read_constraints {} {
    set ::leave_test_ports_free 1
    read_sdc $::env(SDC_FILE)
    if {[info exists ::env(CLOCK_PLAN_FILE)] && $::env(CLOCK_PLAN_FILE) ne ""} {
        source $::env(CLOCK_PLAN_FILE)
    }
}

# Hold repair. A grade that gives HOLD_SETUP_MARGIN keeps the padding off paths whose setup slack
# would fall below it, so that padding lands on the short paths only.
proc repair_hold {} {
    if {[info exists ::env(HOLD_SETUP_MARGIN)] && $::env(HOLD_SETUP_MARGIN) ne ""} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
}

# Capacity held back for the detailed router. Placement and its repair see the same capacity as the
# global router, so that the room they leave for routes is what the router will find.
proc set_routing_adjustments {} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(GROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
}

proc save_def {name} {
    write_def $::env(RESULTS_DIR)/$name.def
}

# A hook setting names one script or several, sourced in turn.
proc run_hook {variable} {
    if {[info exists ::env($variable)]} {
        foreach script $::env($variable) {
            source $script
        }
    }
}

proc report_file {name} {
    return $::env(REPORTS_DIR)/$name
}

# Worst slack, total negative slack and failing ends of setup and hold at each corner, one line each,
# and the worst end of each path group
proc report_timing_by_corner {stage} {
    set summary [open [report_file ${stage}_timing.rpt] w]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach side {max min} check {setup hold} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$path slack] < $worst} {
                    set worst [$path slack]
                }
            }
            set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                             -endpoint_path_count 1 -slack_max 0]
            set total [tcl::mathop::+ 0 {*}[lmap path $failing {$path slack}]]
            puts $summary [format "%-5s %-5s worst %8.3f ns  total %9.3f ns  failing ends %d" $check $corner \
                               [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $failing]]
        }
    }
    close $summary
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3 \
            > [report_file ${stage}_ends_$corner.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3 \
            >> [report_file ${stage}_ends_$corner.rpt]
        report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3 \
            > [report_file ${stage}_setup_$corner.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3 \
            > [report_file ${stage}_hold_$corner.rpt]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.rpt]
}

# Slack of every timed end at each corner, late and early, for the comparison with sign-off's
proc write_endpoint_slacks {stage} {
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set file [open [report_file ${stage}_slacks_$corner.tsv] w]
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
                              -endpoint_path_count 1] {
                puts $file [join [list $side [format %.6f [sta::time_sta_ui [$path slack]]] \
                                      [get_full_name [$path pin]]] "\t"]
            }
        }
        close $file
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}

# Scan cell that replaces a flop, or "" for any other cell. A flop whose
# Q_N is used keeps it in the scan flop with both outputs.
proc scan_master_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::sequential_masters($name)]} {
        set cell [get_lib_cells -quiet */$name]
        set ::sequential_masters($name) [expr {[llength $cell] == 1 && [get_property $cell is_sequential]
                                               && ![get_property $cell is_clock_gate]}]
    }
    if {!$::sequential_masters($name) || [$master findMTerm SCE] ne "NULL"} {
        return ""
    }
    foreach pin {CLK D Q RESET_B} {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "scan: no scan cell for $name, which has no $pin"
        }
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        return $::env(SCAN_FLOP_QN)
    }
    return $::env(SCAN_FLOP)
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$open} {
        error "grid: $open supply pins unconnected"
    }
}

# Router violations, antenna violations and wire length of a routed stage
proc report_route {stage} {
    detailed_route -check_only -output_drc [report_file ${stage}_drc.rpt]
    set markers 0
    set file [open [report_file ${stage}_drc.rpt]]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    set antennas [check_antennas -report_file [report_file ${stage}_antennas.rpt]]
    set summary [open [report_file ${stage}_route.rpt] w]
    puts $summary "router violations: $markers"
    puts $summary "antenna violations: $antennas"
    close $summary
}
