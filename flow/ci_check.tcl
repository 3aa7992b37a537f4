# Checks of the stitched placement: constraints, legal placement, supply

source $::env(FLOW_DIR)/common.tcl

load_stage 5_scan_stitch
read_constraints

# constraints
# Clocks, loops and generated clocks must be clean. An endpoint or port that check_setup lists as
# unconstrained passes only if a set_max_delay bounds all its setup paths, as for the asynchronous
# core reset, whose first synchronizer stage has no hold check by design.
proc listed_objects {report} {
    set file [open [report_file $report]]
    set objects {}
    foreach line [split [read $file] "\n"] {
        if {[string match "  *" $line]} {
            lappend objects [string trim $line]
        }
    }
    close $file
    return $objects
}

check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks > [report_file check_setup_clocks.rpt]
set findings [listed_objects check_setup_clocks.rpt]
if {[llength $findings]} {
    error "constraints: check_setup lists [llength $findings] clock or loop faults, such as [lindex $findings 0]"
}

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > [report_file check_setup_ends.rpt]
set bounded {}
foreach name [listed_objects check_setup_ends.rpt] {
    if {[string first / $name] >= 0} {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    } elseif {[get_property [get_ports $name] direction] eq "input"} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
        set open [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
                      -group_path_count 1000000 -endpoint_path_count 1]
        if {[llength $open] > [llength [find_timing_paths -from [get_ports $name] -path_delay max \
                                            -group_path_count 1000000 -endpoint_path_count 1]]} {
            set paths {}
        }
    } else {
        set paths [find_timing_paths -to [get_ports $name] -path_delay max]
    }
    if {![llength $paths]} {
        error "constraints: $name is unconstrained"
    }
    lappend bounded $name
}
set file [open [report_file check_setup_bounded.rpt] w]
puts $file "bounded by set_max_delay alone: [join $bounded {, }]"
close $file

# placement
check_placement -verbose -report_file_name [report_file check_placement.rpt]

# supply
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file check_grid_$net.rpt]
}
check_supply_pins
puts "checks of the stitched placement: clean"
