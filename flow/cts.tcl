# Clock trees, timing repair at the slow and fast corners, detailed placement
#
# Plan, from the placement of run p5: clk enters at x = 423 um on the north edge and reaches 167 clock
# gates (71 on the port's net, 96 behind the eight register banks' bank gates), 44 free flops and the six SRAM
# clock pins, which are sinks like the flops'. The gates stand beside their flops, centred over the top
# of the macro block (746, 626 um), so the trunk runs from the pin to there. Every tree net drives at most
# 8 pins, the kit's fanout limit; the builder buffers the long trunk itself (a 200 um bound between
# buffers only added a level). Skew is bounded at 150 ps, within the 2% of the period (174 ps) around the
# mean arrival that the port registers need. hclk (x = 951 um) reaches 10 flops and 3 gates in the AHB slave.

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
run_hook POST_CLOCK_TREE_TCL

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold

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
