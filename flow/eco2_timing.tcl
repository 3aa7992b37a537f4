# A routed DEF of release 2.2 or 2.1 timed on openroad's extraction, one corner and one mode a session:
# with both corners loaded, the port budgets' reference arrival mixes them (126 ps at the outputs,
# run p24).

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ECO2_CORNER)
set mode $::env(ECO2_MODE)
set stage $::env(ECO2_STAGE)

define_corners $corner
foreach lib $::env([dict get {slow LIB_FILES fast LIB_FILES_FAST} $corner]) {
    read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_TIMING_DEF)
set_corner_rc
set ::clock_tree_built 1

# The nominal extraction with the corner's capacitance unit, read before the SDC, whose port budgets
# follow the clock arrival
set file [open $::env(ECO2_TIMING_SPEF)]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [corner_cap_scale $corner] PF\n" text]} {
    error "eco2 timing: no capacitance unit of 1 PF in $::env(ECO2_TIMING_SPEF)"
}
set spef $::env(RESULTS_DIR)/${stage}_${mode}_$corner.spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
read_spef -corner $corner $spef
file delete $spef

# The functional mode is read as the flow reads it, test ports free, like release 2.1's slack tables.
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc $::env(SDC_SHIFT_FILE)
}

# worst slack, total negative slack and failing ends; the worst paths; every end's slack
set summary [open [report_file ${stage}_${mode}_${corner}_timing.rpt] w]
foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < $worst} {
            set worst [$path slack]
        }
    }
    set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total [tcl::mathop::+ 0 {*}[lmap path $failing {$path slack}]]
    puts $summary [format "%-5s %-5s %-5s worst %8.3f ns  total %9.3f ns  failing ends %d" $mode $check $corner \
                       [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $failing]]
}
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [report_file ${stage}_${mode}_${corner}_setup.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [report_file ${stage}_${mode}_${corner}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_${mode}_${corner}_electrical.rpt]
write_endpoint_slacks ${stage}_$mode

# The bus read word's worst ends with each net's load and slew: the word compare and the select nets
# that the patch must leave as they are
report_checks -path_delay max -to [get_pins u_ahb.read_data*/D] -group_path_count 4 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [report_file ${stage}_${mode}_${corner}_read_word.rpt]

# Nets whose pins the patch changes, other than new nets and the spares' ties: their pins and the worst
# setup and hold slack through each, for the patch's tap table
set names [open $::env(ECO2_TAPPED_NETS)]
set taps [open [report_file ${stage}_${mode}_${corner}_taps.tsv] w]
foreach name [split [read $names] "\n"] {
    if {$name eq "" || [string match eco2_* $name] || [string match spare_* $name]} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $taps "$name\t-\t-\t-"
        continue
    }
    set slacks {}
    foreach side {max min} {
        set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
    }
    set pins [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    puts $taps "$name\t$pins\t[join $slacks \t]"
}
close $names
close $taps

# Long wires of the change, for the cost of a wire from a spare island: each net's load and the path
# through it with its pins, so that the wire's delay is the step from driver output to load input
if {$stage eq "eco2"} {
    set wires [report_file ${stage}_${mode}_${corner}_long_wires.rpt]
    file delete $wires
    foreach name $::env(ECO2_WIRE_NETS) {
        report_net -digits 3 $name >> $wires
        report_checks -path_delay max -through [get_nets $name] -fields {slew cap input_pins} -digits 3 >> $wires
    }
}
