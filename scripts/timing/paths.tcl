# Worst paths, clock-gate enables and exception endpoints of one mode at one corner

proc fail {message} {
    puts stderr "error: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

foreach name {LEF_FILES LIB_FILES} {
    foreach file [setting $name] {
        if {![file readable $file]} { fail "$name: cannot read $file" }
    }
}
foreach name {DEF_FILE SPEF_FILE SDC_FILE} {
    if {![file readable [setting $name]]} { fail "$name: cannot read [setting $name]" }
}
set out_dir [setting OUT_DIR]
set path_count [setting PATH_COUNT]
file mkdir $out_dir

# layout and views
foreach lef [setting LEF_FILES] {
    read_lef $lef
}
foreach library [setting LIB_FILES] {
    read_liberty $library
}
read_def [setting DEF_FILE]
read_spef [setting SPEF_FILE]

# Exceptions are recorded with their SDC line as they are read, so that
# each can be asked for its endpoints afterwards.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis} {
    rename $command real_$command
    proc $command {args} [format {
        set caller [info frame -1]
        set site "?"
        if {[dict exists $caller file] && [dict exists $caller line]} {
            set site [file tail [dict get $caller file]]:[dict get $caller line]
        }
        lappend ::exceptions [list %1$s $site $args]
        tailcall real_%1$s {*}$args
    } $command]
}

# constraints as sign-off reads them, after the clock tree
set ::clock_tree_built 1
cd [setting PROJECT_ROOT]
source [setting SDC_FILE]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The procedure behind the port delays asks for arrivals, after which the timer
# keeps the nets' reduced models. Reading the parasitics again resets them.
read_spef [setting SPEF_FILE]
cd $out_dir

# The worst endpoints of data checks, each reported once. Recovery and
# removal are left out, also where a delay bound puts them in one group with
# the data paths.
proc worst_endpoints {side count} {
    set ends {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$end check_role] in {recovery removal}} continue
        lappend ends [list [$end slack] [$end pin]]
    }
    return [lmap end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] { lindex $end 1 }]
}

set fields {slew cap fanout}
foreach {side name} {max setup min hold} {
    set report [open $name.rpt w]
    close $report
    foreach pin [worst_endpoints $side $path_count] {
        report_checks -path_delay $side -to $pin -format full_clock_expanded -fields $fields -digits 4 >> $name.rpt
    }
}

# clock-gate enables
set gate_pins {}
foreach instance [get_cells *] {
    if {[string match {sg13g2_*lgcp_*} [get_property $instance ref_name]]} {
        lappend gate_pins [get_pins -of_objects $instance -filter "name == GATE"]
    }
}
if {![llength $gate_pins]} { fail "no clock gate found" }
puts "clock gates: [llength $gate_pins]"
report_checks -path_delay max -to $gate_pins -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 4 > gate_setup.rpt
report_checks -path_delay min -to $gate_pins -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 4 > gate_hold.rpt

proc is_gate {instance} {
    string match {sg13g2_*lgcp_*} [get_property $instance ref_name]
}

# Register clock pins behind a gate, through buffers, inverters and the
# gates nested below it
proc gated_sinks {gate} {
    set sinks {}
    set waiting [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $waiting]} {
        set waiting [lassign $waiting driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set instance [get_cells -of_objects $load]
            set view [get_lib_cells -of_objects $instance]
            if {[$view is_buffer] || [$view is_inverter] || [is_gate $instance]} {
                lappend waiting {*}[get_pins -of_objects $instance -filter "direction == output"]
            } elseif {[get_property $load is_register_clock]} {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# clock arrival at each gate and at the registers behind it
set gates [open gates.tsv w]
foreach gate_pin $gate_pins {
    set gate [get_cells -of_objects $gate_pin]
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    # An island gate behind a closed spare region (release 3.0) gets no clock; it is listed as such.
    if {![llength [get_property $clock_pin clocks]]} {
        puts $gates [join [list gate [get_full_name $gate] none] \t]
        continue
    }
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} { fail "[get_full_name $gate] gates no register" }
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [get_property $sink arrival_max_rise]}]
    }
    puts $gates [join [list gate [get_full_name $gate] [get_full_name [get_property $clock_pin clocks]] \
        [get_property $clock_pin arrival_max_rise] [llength $sinks] [expr {$total / [llength $sinks]}] \
        [get_property $gate_pin slack_max] [get_property $gate_pin slack_min]] \t]
}
close $gates

proc endpoint_pins {args} {
    set pins {}
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
        dict set pins [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
    }
    return $pins
}

# Endpoints of the timed paths that each path exception selects, by its
# -from, -through and -to alone, with one startpoint of each.
set listing [open exceptions.tsv w]
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command eq "set_case_analysis"} continue
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    if {![llength $filter]} { fail "$site: $command has no -from, -through or -to" }
    set pins [endpoint_pins {*}$filter]
    puts $listing [join [list exception $command $site [dict size $pins]] \t]
    dict for {pin start} $pins {
        puts $listing [join [list endpoint $site $pin $start] \t]
    }
}

# Case analysis removes endpoints rather than selecting paths. They are the
# ones timed only once it is lifted, which is done last.
set timed [endpoint_pins]
puts $listing [join [list timed [dict size $timed]] \t]
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command ne "set_case_analysis"} continue
    unset_case_analysis [lindex $arguments 1]
    set freed [endpoint_pins]
    set removed [lmap pin [dict keys $freed] { if {[dict exists $timed $pin]} continue; set pin }]
    puts $listing [join [list exception $command $site [llength $removed]] \t]
    foreach pin $removed {
        puts $listing [join [list endpoint $site $pin [dict get $freed $pin]] \t]
    }
    real_set_case_analysis {*}$arguments
}
close $listing
puts "SESSION DONE"
