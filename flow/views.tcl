# Hand-off views of the final layout, one kind a session: VIEW is abstract, sdc_MODE or liberty_CORNER

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set ::clock_tree_built 1

# abstract, netlist and parasitics
if {$view eq "abstract"} {
    load_stage 9_eco
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog $views_dir/$top.v
    extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
    write_spef $views_dir/$top.spef
    exit
}

# constraints of one mode, with the port budgets counted from this layout's mean clock arrival
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
    load_stage 9_eco
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SDC_SHIFT_FILE)}]
    write_sdc $views_dir/${top}_$mode.sdc
    exit
}

# Liberty of one corner
# Each corner is written in a session of its own: with several corners loaded, a view would take the
# slow corner's clock-to-output. The ports' driving cell is left out, since it would count into every arc.
if {![regexp {^liberty_((slow|fast|typ)_\w+)$} $view -> corner kind]} {
    error "views: unknown view $view"
}
set libraries [dict get [dict create slow $::env(LIB_FILES) fast $::env(LIB_FILES_FAST) \
                             typ $::env(LIB_FILES_TYPICAL)] $kind]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/9_eco.odb
source $::env(SETRC_FILE)
set ::leave_out_port_drivers 1
read_sdc $::env(SDC_FILE)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
