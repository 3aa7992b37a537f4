# A routed layout timed at another period: the SDC_FILE's constraints on the wires of PROBE_DB,
# extracted as sign-off extracts them, with every end's slack and the clock arrivals at the SRAMs and
# at the registers that their read data reaches

source $::env(FLOW_DIR)/common.tcl

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FILES_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(PROBE_DB)
set_corner_rc
set ::clock_tree_built 1
read_constraints
read_corner_parasitics [report_file probe.spef]

report_timing_by_corner probe
write_endpoint_slacks probe

# clock arrival at each SRAM and at the capture registers on its read data
set arrivals [open [report_file probe_macro_clocks.tsv] w]
puts $arrivals "macro\tmacro_clock_ns\tregister\tregister_clock_ns"
foreach inst [get_cells -hierarchical *u_macro] {
    set macro [get_full_name $inst]
    set macro_arrival [sta::time_sta_ui [get_property [get_pins $macro/A_CLK] arrival_max_rise]]
    foreach pin [get_pins $macro/A_DOUT*] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin eq ""} {
                continue
            }
            puts $arrivals [join [list $macro [format %.3f $macro_arrival] [get_full_name $cell] \
                                      [format %.3f [sta::time_sta_ui [get_property $clock_pin arrival_max_rise]]]] "\t"]
        }
    }
}
close $arrivals
