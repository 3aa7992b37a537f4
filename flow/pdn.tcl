# Power grid: Metal1 rails, TopMetal1 stripes as the block's supply pins, Metal5 straps over the SRAMs

source $::env(FLOW_DIR)/common.tcl

load_stage 2_scan_swap

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRIPE_WIDTH) \
    -pitch $::env(PDN_STRIPE_PITCH) -offset [expr {$::env(PDN_STRIPE_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4 over their full height: Metal5 straps cross them
# and reach the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells [join $::env(SRAM_CELLS) |] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
    -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report [report_file pdn_failed_vias.rpt]
global_connect

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}
check_supply_pins

run_hook POST_PDN_TCL
save_stage 3_pdn
