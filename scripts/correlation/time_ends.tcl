# openroad: the routed layout timed at the slow corner on one SPEF, with the functional SDC read either
# as the flow's closing stage reads it or as sign-off reads it. Writes every end's setup slack, the
# worst clk path and the full worst setup path of chosen ends, and the constraints as the timer holds
# them. Run by time_ends.sh, which sets:
#   CORR_LEFS, CORR_LIBS   views of the slow corner
#   CORR_DEF               routed DEF
#   CORR_SPEF              SPEF of the slow corner
#   CORR_SDC, CORR_PLAN    functional SDC, clock plan of the grade
#   CORR_STYLE             flow: test ports left free and the clock plan sourced after the SDC, as in
#                          the flow's stages after the tree; signoff: no flag, clock latencies on pins
#                          dropped, clocks propagated, on-chip variation, recovery, removal and gated
#                          clock checks on, and the SPEF read again after the SDC, as sign-off's run
#   CORR_OUT               prefix of the outputs
#   CORR_ENDS              ends whose worst setup path is reported in full
set_thread_count 4
foreach lib $::env(CORR_LIBS) { read_liberty $lib }
foreach lef $::env(CORR_LEFS) { read_lef $lef }
read_def $::env(CORR_DEF)
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
if {$::env(CORR_STYLE) eq "flow"} {
    set ::leave_test_ports_free 1
    read_sdc $::env(CORR_SDC)
    source $::env(CORR_PLAN)
} elseif {$::env(CORR_STYLE) eq "signoff"} {
    rename ::sta::set_clock_latency_cmd ::sta::corr_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { corr_clock_latency_cmd $clock $pin {*}$args } else { puts "corr: a clock latency on a pin left out" }
    }
    source $::env(CORR_SDC)
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $::env(CORR_SPEF)
} else {
    error "time_ends: CORR_STYLE is flow or signoff, not '$::env(CORR_STYLE)'"
}
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "corr: worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"

set out [open $::env(CORR_OUT)_slacks.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [join [list max [format %.6f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]] "\t"]
}
close $out
report_checks -path_delay max -group_path_count 1 -path_group clk -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $::env(CORR_OUT)_worst.rpt
file delete $::env(CORR_OUT)_ends.rpt
foreach end $::env(CORR_ENDS) {
    report_checks -path_delay max -to $end -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4 \
        >> $::env(CORR_OUT)_ends.rpt
}
write_sdc -no_timestamp $::env(CORR_OUT)_effective.sdc
