# Trial global route of the placement, for congestion and overflow; nothing is saved

source $::env(FLOW_DIR)/common.tcl

load_stage 6_repair_place

set_routing_adjustments
global_route -allow_congestion -verbose -congestion_report_file [report_file groute_congestion.rpt]
