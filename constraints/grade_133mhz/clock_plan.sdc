# Planned clock arrivals of the 133 MHz grade, read by the layout flow after the SDC and never by sign-off
#
# Each SRAM's A_CLK leads the clock pins of the registers that capture its A_DOUT by at least the lead
# below. The data banks get it by clocking their capture registers late, since paths from those
# registers have over 3 ns of slack. The coefficient banks get it by clocking the macro early, since
# paths from their capture registers have little. Before the tree these arrivals are ideal latencies,
# so that placement and its repair are timed with them; after it, the clock tree hook builds them and
# reads the targets from the variables below.

# targets
# The lead is in ns, A_CLK before the earliest capture register; the plan needs 0.3 ns at least.
set ::clock_plan_minimum_lead 0.3
set ::clock_plan_targets {
    RM_IHPSG13_1P_512x32_c2_bm_bist {lead 0.35 method late_capture}
    RM_IHPSG13_1P_256x32_c2_bm_bist {lead 0.35 method early_macro}
}
dict for {master target} $::clock_plan_targets {
    if {[dict get $target lead] < $::clock_plan_minimum_lead} {
        error "clock plan: a lead of [dict get $target lead] ns for $master is below the plan's $::clock_plan_minimum_lead ns"
    }
    if {[dict get $target method] ni {late_capture early_macro}} {
        error "clock plan: no method '[dict get $target method]' for $master"
    }
}

# Clock pins of the registers that an SRAM's read data reaches, through buffers if repair put any.
proc ::clock_plan_capture_clock_pins {macro} {
    set found {}
    set frontier {}
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == output"] {
        if {[regexp {^A_DOUT\[\d+\]$} [get_property $pin lib_pin_name]]} {
            lappend frontier $pin
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set lib_cell [lindex [get_lib_cells -quiet -of_objects $cell] 0]
                if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[get_property $load lib_pin_name] eq "D"} {
                    lappend found {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# SRAMs and their kind of target
proc ::clock_plan_macros {} {
    set macros {}
    dict for {master target} $::clock_plan_targets {
        foreach macro [get_cells -quiet * -filter "ref_name == $master"] {
            lappend macros [list $macro $master]
        }
    }
    return $macros
}

# ideal arrivals before the tree
# A pin with a latency is timed as ideal even behind a tree, so the SDC read after the tree takes
# the latencies off again.
set clock_plan_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach entry [::clock_plan_macros] {
    lassign $entry macro master
    set lead [dict get $::clock_plan_targets $master lead]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set capture_pins [::clock_plan_capture_clock_pins $macro]
    if {![llength $capture_pins]} {
        error "clock plan: no capture register on the read data of [get_full_name $macro]"
    }
    if {[dict get $::clock_plan_targets $master method] eq "late_capture"} {
        set planned_pins $capture_pins
        set latency $lead
    } else {
        set planned_pins $clock_pin
        set latency [expr {-$lead}]
    }
    if {$clock_plan_tree} {
        unset_clock_latency $planned_pins
    } else {
        set_clock_latency $latency $planned_pins
    }
}
