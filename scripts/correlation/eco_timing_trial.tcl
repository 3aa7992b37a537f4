# Trial on a routed database, timing only: the closing reports of the ECO stage (the same database,
# constraints and corners, and the same report procedures), on openroad's extraction of the stage's
# DEF (extract_def.tcl, the extractor of sign-off and of the SPEF view) instead of the layout tool's
# own. Run with the layout-trial target, which puts the reports in TRIAL_DIR; EXTRACT_OPENROAD names
# the openroad to run. With TRIAL_SPEF_FIRST=1 the parasitics are read before the constraints, as
# sign-off reads them, so that the port budgets take their reference register from the routed wires'
# clock arrivals; otherwise after, as the ECO stage reads them. Nothing is written to the results folder.
source $::env(FLOW_DIR)/common.tcl

load_stage_corners 9_eco
set ::clock_tree_built 1
set spef_first [expr {[info exists ::env(TRIAL_SPEF_FIRST)] && $::env(TRIAL_SPEF_FIRST)}]
if {!$spef_first} {
    read_constraints
}

set spef [report_file 9_eco_openroad.spef]
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/9_eco.def
set ::env(EXTRACT_SPEF) $spef
exec $::env(EXTRACT_OPENROAD) -no_splash -exit -no_init -threads $::env(NUM_CORES) \
    [file dirname [info script]]/extract_def.tcl > [report_file extract.log] 2>@1
set file [open $spef]
set text [read $file]
close $file
foreach scene [sta::scenes] {
    set corner [$scene name]
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [corner_cap_scale $corner] PF\n" corner_text]} {
        error "parasitics: no capacitance unit of 1 PF in $spef"
    }
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $scaled
}
if {$spef_first} {
    read_constraints
}
report_timing_by_corner eco
write_endpoint_slacks eco
write_sdc [report_file effective.sdc]
report_checks -path_delay min -scenes slow -to {u_port.skid_packet[77]$_DFF_PP0_/D} -format full_clock_expanded \
    -digits 4 > [report_file port_hold_slow.rpt]
