# Trial global route of the placement, for congestion and overflow; nothing is saved

source $::env(FLOW_DIR)/common.tcl

load_stage 6_repair_place

foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file [report_file groute_congestion.rpt]
