# Jura-DSP 133 MHz grade, functional mode

# Every core-clock figure below follows this period.
set core_period 7.5

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional use holds both test inputs low. The flow sets
# leave_test_ports_free so that the shift paths get timed and repaired for
# hold, but it holds test_mode too: test_mode only selects the reset bypass,
# and left free it would time its 40% port budget against the recovery check
# of every core flop at this clock, a path that no mode has. Sign-off reads
# the file without the flag.
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::leave_test_ports_free] && $::leave_test_ports_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
# Timing views are written with leave_out_port_drivers set, because the
# driving cell would count into every arc of the view.
if {!([info exists ::leave_out_port_drivers] && $::leave_out_port_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# packet port
set packet_inputs [get_ports {pkt_valid pkt_slot* pkt_rot*}]
set packet_outputs [get_ports {pkt_ready pkt_flags*}]
set_input_delay {*}$core -max 3.5 $packet_inputs
set_input_delay {*}$core -min 0.0 $packet_inputs
set_output_delay {*}$core -max 3.5 $packet_outputs
set_output_delay {*}$core -min 0.0 $packet_outputs

# sample and result streams
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core -max 4.3 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 4.3 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AHB-Lite slave
# hresetn is released in step with hclk, so its delay times recovery and
# removal at the flops that it clears.
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 9.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max 9.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# test ports at 40% of each period
# scan_en and test_mode reach both domains. They are timed against clk, and
# their paths into the fabric domain fall under the crossing bound below.
set core_test [expr {0.4 * $core_period}]
set fabric_test [expr {0.4 * 20.0}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_test $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $core_test $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$fabric -max $fabric_test [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_test [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# core reset
# rst_n is asynchronous. It enters the reset synchronizer's first stage, and in
# test mode it bypasses the synchronizer to every core flop's clear. The bound
# keeps that net within one core period. Its release has no clock to be held
# against, so there is no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# no hold check on the asynchronous reset, see above
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# The AHB request and the flush request cross into clk through two-flop
# synchronizers, and the held address, data and direction beside them. The
# core copies the held words a cycle after the synchronized request, so a
# bound of one core period keeps them settled before the copy.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge, the core reset level and the read data cross into hclk. The
# fabric captures the read data only after the synchronized acknowledge, two
# hclk edges later, so one core period is ample.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
