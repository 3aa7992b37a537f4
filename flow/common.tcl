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
    source $::env(SETRC_FILE)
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
    source $::env(SETRC_FILE)
}

# The test ports are left free in the flow, so that scan shift paths are timed and repaired too.
proc read_constraints {} {
    set ::leave_test_ports_free 1
    read_sdc $::env(SDC_FILE)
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

proc run_hook {variable} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        source $::env($variable)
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
