# Repair and detailed placement, with the reports of the placed design

source $::env(FLOW_DIR)/common.tcl

load_stage 5_scan_stitch
read_constraints

# repair
estimate_parasitics -placement
repair_tie_fanout -separation $::env(TIE_SEPARATION)
buffer_ports
repair_design

# legalize
detailed_placement
improve_placement
check_placement -verbose -report_file_name [report_file placement_faults.rpt]

# supply
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}
check_supply_pins

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > [report_file setup.rpt]
report_worst_slack -max -digits 3 > [report_file slack.rpt]
report_tns -digits 3 >> [report_file slack.rpt]
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> [report_file slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
report_design_area > [report_file area.rpt]

run_hook POST_REPAIR_PLACE_TCL
save_stage 6_repair_place
save_def 6_repair_place
write_verilog $::env(RESULTS_DIR)/6_repair_place.v
