# Jura-DSP 133 MHz grade, scan shift mode

# functional core period, which bounds the reset and crossing paths below
set core_period 7.5

# core clock, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock, 25 MHz from the tester
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift holds both test inputs high
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# every port at 40% of the period
set budget [expr {0.4 * 40.0}]

# packet port and streams
set core_inputs [get_ports {pkt_valid pkt_slot* pkt_rot* s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {pkt_ready pkt_flags* s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AHB-Lite slave
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max $budget $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max $budget $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# test ports, scan chains 0 to 6 on clk and chain 7 on hclk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $budget $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $budget $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$fabric -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# core reset
# rst_n is asynchronous. In test mode it bypasses the reset synchronizer to
# every core flop's clear, and the bound keeps that net within one functional
# core period. Its release has no clock to be held against, so there is no
# hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# no hold check on the asynchronous reset, see above
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# The handshake between the domains stays asynchronous in shift, so it keeps
# the bound of one functional core period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same bound from the core to the fabric
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
