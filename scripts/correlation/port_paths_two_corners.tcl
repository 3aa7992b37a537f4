# openroad: release 2.0's routed layout with the slow and fast corners loaded together, as the flow's
# stages load them, on sign-off's parasitics and the flow's reading of the SDC. The port budgets take
# their reference register from the corners loaded, so this shows which register that is
# and what two port paths read with it. Outputs under build/corr/two_corners_*.
set_thread_count 4
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set signoff build/signoff/jura_dsp_133mhz/parasitics
define_corners slow fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $corner $sram/lib/${macro}_$srams.lib }
}
foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef [lmap m $macros {string cat $sram/lef/$m.lef}]] {
    read_lef $lef
}
read_def build/grade_133mhz/pnr/results/9_eco.def
read_spef -corner slow $signoff/slow_1p08V_125C.spef
read_spef -corner fast $signoff/fast_1p32V_m40C.spef
set ::clock_tree_built 1
set ::leave_test_ports_free 1
read_sdc constraints/grade_133mhz/func.sdc
source constraints/grade_133mhz/clock_plan.sdc
write_sdc -no_timestamp build/corr/two_corners_effective.sdc
report_checks -path_delay min -corner slow -to {u_port.skid_packet[77]$_DFF_PP0_/D} -format full_clock_expanded \
    -digits 4 > build/corr/two_corners_port_hold_slow.rpt
report_checks -path_delay max -corner fast -to {u_stream_out.g_entry[0].data[12]$_DFF_P_/D} -format full_clock_expanded \
    -digits 4 > build/corr/two_corners_port_setup_fast.rpt
