# Global placement

source $::env(FLOW_DIR)/common.tcl

load_stage 3_pdn
read_constraints
set_routing_adjustments

# Timing-driven placement sizes and buffers the long nets as it goes. The scan flops are in
# place and only their SCD pins are open, which the chains fill from this placement.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

run_hook POST_GLOBAL_PLACE_TCL
save_stage 4_place
