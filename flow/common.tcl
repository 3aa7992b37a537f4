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

# The test ports are left free in the flow, so that scan shift paths are timed and repaired too.
proc read_constraints {} {
    set ::leave_test_ports_free 1
    read_sdc $::env(SDC_FILE)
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
