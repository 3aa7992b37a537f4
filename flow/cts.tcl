# Clock trees, timing repair at the slow and fast corners, detailed placement
#
# Plan of the trees, from the placement of run p5 (5,160 sinks):
# - clk enters on the north edge at x = 423 um, west of the centre, in the pin order's place. It reaches
#   71 clock gates, 44 free-running flops and the six SRAM clock pins directly; 8 of its gates (the
#   register banks' write gates) feed 12 entry gates each, so 167 gates in all, placed by the timing-driven
#   placer beside their flops: their centroid is at (746, 626) um, over the top of the macro block, and
#   the gated nets drive 3 to 102 flops, 31 on average.
# - The root buffer stands near the pin and drives a trunk to the middle of the sinks; every net of the tree
#   drives at most 8 pins (the kit's Liberty fanout limit binds clock nets too). The builder buffers the
#   long trunk wires itself: a bound of 200 um between buffers only added a level (latency 1.83 to 2.02 ns
#   against 1.57 to 1.75 ns) and no skew was gained by it.
# - The SRAM clock pins are sinks like the flops' (the channel's pins at y = 199 and 299 um, the coefficient
#   banks' at y = 629 um). Hold into them binds at the slow corner and is repaired below with a margin.
# - hclk (north edge, x = 951 um) reaches 10 flops and 3 gates, 100 sinks behind them, in the AHB slave.
# - Skew is bounded at 150 ps, within the 2% of the period (174 ps) in which the port registers must see the
#   clock around its mean arrival.

source $::env(FLOW_DIR)/common.tcl

load_stage_corners 6_repair_place
read_constraints
set_routing_adjustments
estimate_parasitics -placement

# trees
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file [report_file cts.rpt]

# A clock of a few registers may be left on its port's net with no tree: it gets one buffer.
foreach clock {clk hclk} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {![llength [lsearch -all -glob $loads sg13g2_buf_*]]} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -buffer_name ${clock}_root_buffer -net_name ${clock}_root
    }
    if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        error "clock tree: the port $clock drives [llength [$net getITerms]] pins"
    }
}

# Port budgets follow the tree: the SDC is read again with the clocks propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legalize
detailed_placement
check_placement -verbose -report_file_name [report_file cts_placement_faults.rpt]
global_connect
check_supply_pins

# reports
estimate_parasitics -placement
report_timing_by_corner cts
report_clock_skew -setup > [report_file cts_skew.rpt]
report_clock_skew -hold >> [report_file cts_skew.rpt]
report_design_area > [report_file cts_area.rpt]

run_hook POST_CTS_TCL
save_stage 7_cts
