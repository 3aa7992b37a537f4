# Share of flops behind clock gates, by clock domain

source [file join [file dirname [info script]] read_design.tcl]

set report_file [setting REPORT_FILE]

# the specification's limit (Jura-DSP partition specification, Power)
set share_limit 0.90

# Follows a clock net back through buffers, inverters and gates to a port.
# Returns the port, the gate nearest the flop, or {} for the gate, and an
# error text when the net is driven by anything else.
proc clock_source {net} {
    if {[info exists ::traced($net)]} {
        return $::traced($net)
    }
    set ports [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] == 1 && [llength $drivers] == 0} {
        set result [list [get_full_name $ports] {} {}]
    } elseif {[llength $ports] + [llength $drivers] != 1} {
        set result [list {} {} "net [get_full_name $net] has [llength $ports] ports and [llength $drivers] drivers"]
    } else {
        set cell [get_cells -of_objects $drivers]
        set clock_inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[get_property $cell is_clock_gate] && [llength $clock_inputs] == 1} {
            set upstream [clock_source [get_nets -of_objects $clock_inputs]]
            set result [list [lindex $upstream 0] [get_full_name $cell] [lindex $upstream 2]]
        } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [llength $inputs] == 1} {
            set result [clock_source [get_nets -of_objects $inputs]]
        } else {
            set result [list {} {} "net [get_full_name $net] is driven by [get_full_name $cell] ([get_property $cell ref_name])"]
        }
    }
    set ::traced($net) $result
    return $result
}

# flops, without the macros' clock pins
# Spare flops (instance names spare_<island>_<role><k>) are counted as gated sinks like any flop, and
# apart, so that the share is also given without them.
set flop_count 0
set spare_count 0
set spare_gated 0
set flops {}
set gated {}
set problems {}
set ungated {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set flop [get_cells -of_objects $clock_pin]
    if {[get_property $flop is_memory] || [get_property $flop is_macro]} {
        continue
    }
    incr flop_count
    set spare [string match spare_* [get_full_name $flop]]
    incr spare_count $spare
    set clock_net [get_nets -quiet -of_objects $clock_pin]
    if {$clock_net eq ""} {
        lappend problems "[get_full_name $flop]: clock pin unconnected"
        continue
    }
    lassign [clock_source $clock_net] port gate problem
    if {$problem ne ""} {
        lappend problems "[get_full_name $flop]: $problem"
        continue
    }
    dict incr flops $port
    if {$gate ne ""} {
        dict incr gated $port
        incr spare_gated $spare
    } else {
        lappend ungated "[get_full_name $flop] ($port)"
    }
}

# report
set report [open $report_file w]
set gated_count 0
foreach port [lsort [dict keys $flops]] {
    set count [dict get $flops $port]
    set behind_gates [expr {[dict exists $gated $port] ? [dict get $gated $port] : 0}]
    incr gated_count $behind_gates
    puts $report [format "domain %s flops %d gated %d share %.4f" $port $count $behind_gates \
        [expr {double($behind_gates) / $count}]]
}
puts $report "flops $flop_count"
puts $report "gated $gated_count"
puts $report "unresolved [llength $problems]"
set share [expr {$flop_count ? double($gated_count) / $flop_count : 0.0}]
puts $report [format "share %.4f" $share]
puts $report [format "limit %.2f" $share_limit]
puts $report "spare flops $spare_count"
set plain_count [expr {$flop_count - $spare_count}]
set plain_gated [expr {$gated_count - $spare_gated}]
set plain_share [expr {$plain_count ? double($plain_gated) / $plain_count : 0.0}]
if {$spare_count > 0} {
    puts $report "spare gated $spare_gated"
    puts $report "flops without spares $plain_count"
    puts $report "gated without spares $plain_gated"
    puts $report [format "share without spares %.4f" $plain_share]
}
foreach flop $ungated {
    puts $report "ungated $flop"
}
foreach problem $problems {
    puts $report "unresolved $problem"
}
close $report

# verdict
set verdict PASS
if {$flop_count == 0 || [llength $problems] > 0 || $share < $share_limit} {
    set verdict FAIL
}
if {$spare_count > 0 && ($plain_count == 0 || $plain_share < $share_limit)} {
    set verdict FAIL
}
set without_spares ""
if {$spare_count > 0} {
    set without_spares [format "; without the %d spare flops %d of %d (%.1f%%)" \
        $spare_count $plain_gated $plain_count [expr {100.0 * $plain_share}]]
}
puts [format "clock gating %s: %d of %d flops behind gates (%.1f%%, limit %.0f%%), %d unresolved%s" \
    $verdict $gated_count $flop_count [expr {100.0 * $share}] [expr {100.0 * $share_limit}] [llength $problems] \
    $without_spares]
if {$verdict ne "PASS"} {
    exit 1
}
