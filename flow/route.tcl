# Global route, repair on its wires, antennas, fill and detailed route on Metal2 to Metal5

source $::env(FLOW_DIR)/common.tcl

load_stage_corners 7_cts
set ::clock_tree_built 1
read_constraints
set_routing_adjustments

# global route
# The make recipe stops the stage where an edge is left short of tracks; an overflow of the adjusted
# capacity is reported and judged by the record of the run.
global_route -verbose -congestion_iterations 200 -congestion_report_file [report_file route_congestion.rpt]

# repair on the global routes
estimate_parasitics -global_routing
report_timing_by_corner global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_by_corner global_route_repaired

# antennas on the global routes
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
check_placement -verbose -report_file_name [report_file route_placement_faults.rpt]

# decaps and fill
# Both go in ahead of detailed routing, so that the router sees them.
place_decaps
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [report_file route_drc.rpt]
set antennas [check_antennas -report_file [report_file route_antennas.rpt]]
if {$antennas} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [report_file route_drc.rpt]
    check_antennas -report_file [report_file route_antennas.rpt]
}
global_connect
check_supply_pins

# The database and DEF are written ahead of extraction, which drops the router's patches.
run_hook POST_ROUTE_TCL
save_stage 8_route
save_def 8_route

# reports on extracted wires
read_corner_parasitics $::env(RESULTS_DIR)/8_route.spef
report_timing_by_corner route
report_route 8_route
