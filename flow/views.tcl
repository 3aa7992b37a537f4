# Hand-off views of the final layout, one kind a session: VIEW is abstract, parasitics, sdc_MODE or liberty_CORNER

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set ::clock_tree_built 1

# routed layout, the release's unless an ECO names its own
if {![info exists ::env(VIEWS_DB)]} {
    set ::env(VIEWS_DB) $::env(RESULTS_DIR)/9_eco.odb
}
if {![info exists ::env(VIEWS_DEF)]} {
    set ::env(VIEWS_DEF) $::env(RESULTS_DIR)/9_eco.def
}

# corner libraries by kind
set corner_libraries [dict create slow $::env(LIB_FILES) fast $::env(LIB_FILES_FAST) typ $::env(LIB_FILES_TYPICAL)]

proc corner_kind {corner} {
    if {![regexp {^(slow|fast|typ)_\w+$} $corner -> kind]} {
        error "views: unknown corner $corner"
    }
    return $kind
}

proc read_corner_libraries {corners} {
    set kinds [lmap corner $corners {corner_kind $corner}]
    define_corners {*}$kinds
    foreach kind $kinds {
        foreach lib [dict get $::corner_libraries $kind] {
            read_liberty -corner $kind $lib
        }
    }
    read_db $::env(VIEWS_DB)
    set_corner_rc
}

# abstract and netlist
if {$view eq "abstract"} {
    read_libraries
    read_db $::env(VIEWS_DB)
    set_corner_rc
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog $views_dir/$top.v
    exit
}

# parasitics of every corner
# This view runs in openroad on the DEF, as sign-off extracts: the kit's rules at nominal with the LEF's
# cut resistances, then a SPEF a corner with its capacitance unit scaled. The layout tool's own extractor
# gave 2.1% more capacitance than sign-off's with the same rules and settings. The nominal SPEF stays
# for the power figures at the typical corner.
if {$view eq "parasitics"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(VIEWS_DEF)
    foreach {via ohms} $::env(VIA_RESISTANCE) {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
    write_spef $views_dir/$top.spef

    set file [open $views_dir/$top.spef]
    set text [read $file]
    close $file
    foreach corner $::env(VIEW_CORNERS) {
        set scale [corner_cap_scale [corner_kind $corner]]
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" corner_text]} {
            error "parasitics: no capacitance unit of 1 PF in $views_dir/$top.spef"
        }
        set file [open $views_dir/${top}_$corner.spef w]
        puts -nonewline $file $corner_text
        close $file
    }
    exit
}

# constraints of one mode, with the port budgets counted from this layout's mean clock arrival
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
    read_libraries
    read_db $::env(VIEWS_DB)
    set_corner_rc
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SDC_SHIFT_FILE)}]
    write_sdc $views_dir/${top}_$mode.sdc
    exit
}

# Liberty of one corner, timed on that corner's SPEF
# Each corner is written in a session of its own: with several corners loaded, a view would take the
# slow corner's clock-to-output. The ports' driving cell is left out, since it would count into every arc.
if {![regexp {^liberty_(\w+)$} $view -> corner]} {
    error "views: unknown view $view"
}
set kind [corner_kind $corner]
read_corner_libraries [list $corner]
set ::leave_out_port_drivers 1
read_sdc $::env(SDC_FILE)
read_spef -corner $kind $views_dir/${top}_$corner.spef
write_timing_model -corner $kind -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
