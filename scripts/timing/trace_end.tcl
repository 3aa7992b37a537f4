# Worst setup path to one end in two layouts, point by point, with the load, wire length and coupling
# of every net on it, and the slack lost or won by each cause
#
# Run by openroad:  openroad -no_splash -exit -no_init scripts/timing/trace_end.tcl
# Settings (environment):
#   TRACE_OUT            folder of the results
#   TRACE_END            the end pin, such as u_ahb.read_data[9]$_DFF_P_/D
#   TRACE_BASE_DEF, TRACE_BASE_SPEF, TRACE_CHANGED_DEF, TRACE_CHANGED_SPEF
#                        routed DEF and nominal SPEF (*C_UNIT 1 PF) of the base and the changed layout
#   TRACE_CHANGED_NETS   files naming the nets that the change routed, one a line
#   TRACE_LEFS, TRACE_LIBS, TRACE_SDC, TRACE_CLOCK_PLAN (may be empty), TRACE_CAP_SCALE, TRACE_THREADS
# Each layout is timed in a session of its own (the same script with TRACE_SESSION set), as the flow
# reads the constraints after the tree: propagated clocks, test ports free, the clock plan after the
# SDC. The SPEF is read with its capacitance unit scaled to the corner.

proc fail {message} {
    puts stderr "trace: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return [split [string trimright $text "\n"] "\n"]
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# report lines of one path
set pin_line {^\s*((?:-?\d+\.\d+\s+)+)([\^v]) (\S+) \((.+)\)$}
set step_line {^\s*((?:-?\d+\.\d+\s+)+)(clock \S+ \(rise edge\)|clock source latency|clock uncertainty|clock reconvergence pessimism|library setup time|data arrival time|data required time)$}
set slack_line {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$}

# Points of a full_clock_expanded report with fields slew, cap and input_pins: launch clock, data, capture
# clock, each pin with its load, slew, increment and time; and the steps of the required time
proc parse_report {lines} {
    set points {}
    set steps [dict create]
    set start ""
    set end ""
    set section launch
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            continue
        }
        if {[regexp $::slack_line $line -> value]} {
            dict set steps slack $value
            continue
        }
        if {[regexp $::step_line $line -> numbers name]} {
            set numbers [regexp -all -inline {\S+} $numbers]
            if {$name eq "data arrival time"} {
                # the first of the two lines ends the launch side
                if {$section eq "launch"} {
                    set section capture
                    dict set steps arrival [lindex $numbers end]
                }
            } elseif {[string match "clock * (rise edge)" $name] || $name eq "clock source latency"} {
                continue
            } else {
                dict set steps $name [expr {[llength $numbers] > 1 ? [lindex $numbers 0] : [lindex $numbers end]}]
            }
            continue
        }
        if {[regexp $::pin_line $line -> numbers edge pin cell]} {
            set numbers [regexp -all -inline {\S+} $numbers]
            switch [llength $numbers] {
                4 {lassign $numbers cap slew delay time}
                3 {lassign $numbers slew delay time; set cap ""}
                default {fail "unparsed point: $line"}
            }
            lappend points [dict create section $section edge $edge pin $pin cell $cell cap $cap slew $slew \
                                delay $delay time $time]
            continue
        }
        if {[regexp {^\s*-?\d+\.\d+} $line]} {
            fail "unparsed line: $line"
        }
    }
    if {$start eq "" || $end eq "" || ![dict exists $steps slack]} {
        fail "report without start, end or slack"
    }
    # the launch register's clock pin ends the launch clock, the capture register's the capture clock
    set launched 0
    set typed {}
    foreach point $points {
        set pin [dict get $point pin]
        set section [dict get $point section]
        if {$section eq "launch"} {
            dict set point section [expr {$launched ? "data" : "launch clock"}]
            if {$pin eq "$start/CLK"} {
                set launched 1
            }
        } else {
            dict set point section "capture clock"
        }
        lappend typed $point
    }
    if {!$launched} {
        fail "no clock pin of $start on the path"
    }
    return [list $start $end $typed $steps]
}

proc value_or_zero {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# routed segments of a net: {layer x0 y0 x1 y1} in database units, patches and vias left out
proc wire_segments {name} {
    set net [sta::sta_to_db_net [get_nets $name]]
    set segments {}
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        return $segments
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set layer [[$decoder getLayer] getName]
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && [lindex $last 0] eq $layer && [lindex $last 1] ne $point} {
                lappend segments [list $layer {*}[lindex $last 1] {*}$point]
            }
            set last [list $layer $point]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {[llength $last]} {
                set last [list [[$decoder getLayer] getName] [lindex $last 1]]
            }
        }
    }
    return $segments
}

proc microns_of {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# routed length by layer, in um
proc wire_lengths {segments} {
    set lengths [dict create]
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        dict set lengths $layer [expr {[value_or_zero $lengths $layer] + [microns_of [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    return $lengths
}

# Parallel runs of two nets on one layer within a micron, centre to centre: {layer distance run ...} in um
proc parallel_runs {ours theirs} {
    set limit [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set runs [dict create]
    foreach a $ours {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $theirs {
            lassign $b other bx0 by0 bx1 by1
            if {$other ne $layer} {
                continue
            }
            if {$ay0 == $ay1 && $by0 == $by1} {
                set overlap [expr {min(max($ax0, $ax1), max($bx0, $bx1)) - max(min($ax0, $ax1), min($bx0, $bx1))}]
                set distance [expr {abs($ay0 - $by0)}]
            } elseif {$ax0 == $ax1 && $bx0 == $bx1} {
                set overlap [expr {min(max($ay0, $ay1), max($by0, $by1)) - max(min($ay0, $ay1), min($by0, $by1))}]
                set distance [expr {abs($ax0 - $bx0)}]
            } else {
                continue
            }
            if {$overlap > 0 && $distance <= $limit} {
                set key "$layer [format %.2f [microns_of $distance]]"
                dict set runs $key [expr {[value_or_zero $runs $key] + [microns_of $overlap]}]
            }
        }
    }
    return $runs
}

# SPEF node to the name of its net: an internal node *NET:N, an instance pin *INST:PIN or a port *PORT
proc node_net {node names} {
    if {![regexp {^\*(\d+)(?::(\S+))?$} $node -> id suffix]} {
        fail "unparsed SPEF node $node"
    }
    if {![dict exists $names $id]} {
        fail "SPEF node $node not in the name map"
    }
    set name [string map {\\ ""} [dict get $names $id]]
    if {$suffix eq "" || [string is integer $suffix]} {
        return $name
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/$suffix]]
    return [expr {$net eq "" ? "?$name/$suffix" : [get_full_name $net]}]
}

# Grounded and coupling capacitance of the given nets in a nominal SPEF, in pF: {net {ground G coupling
# {neighbour C ...}}}
proc spef_caps {spef wanted} {
    set file [open $spef]
    set text [read $file]
    close $file
    set names [dict create]
    set ids [dict create]
    set map_start [string first "\n*NAME_MAP\n" $text]
    set map_end [string first "\n*PORTS" $text]
    if {$map_end < 0} {
        set map_end [string first "\n*D_NET" $text]
    }
    if {$map_start < 0 || $map_end < 0} {
        fail "no name map in $spef"
    }
    foreach line [split [string range $text $map_start $map_end] "\n"] {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            dict set names $id $name
            dict set ids [string map {\\ ""} $name] $id
        }
    }
    set caps [dict create]
    foreach net $wanted {
        if {![dict exists $ids $net]} {
            fail "net $net not in $spef"
        }
        set id [dict get $ids $net]
        set at [string first "\n*D_NET *$id " $text]
        set stop [string first "\n*END" $text $at]
        if {$at < 0 || $stop < 0} {
            fail "no parasitics of $net in $spef"
        }
        set ground 0.0
        set coupling [dict create]
        set in_caps 0
        foreach line [split [string range $text $at $stop] "\n"] {
            if {$line eq "*CAP"} {
                set in_caps 1
                continue
            }
            if {[string match {\**} $line]} {
                set in_caps 0
                continue
            }
            if {!$in_caps || $line eq ""} {
                continue
            }
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 3} {
                set ground [expr {$ground + [lindex $fields 2]}]
            } elseif {[llength $fields] == 4} {
                # either node may be this net's
                set first [node_net [lindex $fields 1] $names]
                set second [node_net [lindex $fields 2] $names]
                if {$first eq $net} {
                    set other $second
                } elseif {$second eq $net} {
                    set other $first
                } else {
                    fail "coupling of $net between two other nets: $line"
                }
                dict set coupling $other [expr {[value_or_zero $coupling $other] + [lindex $fields 3]}]
            } else {
                fail "unparsed SPEF line of $net: $line"
            }
        }
        dict set caps $net [dict create ground $ground coupling $coupling]
    }
    return $caps
}

# the net at a pin of the path; a port's net has the port's name
proc net_of_point {pin} {
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set net [get_nets -quiet $pin]
    }
    if {$net eq ""} {
        fail "no net at $pin"
    }
    return [get_full_name $net]
}

# one layout: its path, points and nets
proc run_session {which} {
    set out [file join [setting TRACE_OUT] $which]
    file mkdir $out
    set_thread_count [setting TRACE_THREADS]
    foreach lib [setting TRACE_LIBS] {
        read_liberty $lib
    }
    foreach lef [setting TRACE_LEFS] {
        read_lef $lef
    }
    set prefix [string toupper $which]
    read_def [setting TRACE_${prefix}_DEF]
    set nominal [setting TRACE_${prefix}_SPEF]
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [setting TRACE_CAP_SCALE] PF\n" text]} {
        fail "no capacitance unit of 1 PF in $nominal"
    }
    write_text $out/corner.spef $text
    unset text
    read_spef $out/corner.spef
    file delete $out/corner.spef
    set ::clock_tree_built 1
    set ::leave_test_ports_free 1
    read_sdc [setting TRACE_SDC]
    if {[setting TRACE_CLOCK_PLAN] ne ""} {
        source [setting TRACE_CLOCK_PLAN]
    }

    set end [get_pins -quiet [setting TRACE_END]]
    if {$end eq ""} {
        fail "no pin [setting TRACE_END]"
    }
    report_checks -path_delay max -to $end -format full_clock_expanded -fields {slew cap input_pins} -digits 6 \
        > $out/path.rpt
    lassign [parse_report [read_lines $out/path.rpt]] start finish points steps

    set rows [list [join {section edge pin cell net cap_pF slew_ns delay_ns time_ns} "\t"]]
    set nets {}
    foreach point $points {
        set net [net_of_point [dict get $point pin]]
        if {$net ni $nets} {
            lappend nets $net
        }
        lappend rows [join [list [dict get $point section] [dict get $point edge] [dict get $point pin] \
                                 [dict get $point cell] $net [dict get $point cap] [dict get $point slew] \
                                 [dict get $point delay] [dict get $point time]] "\t"]
    }
    write_text $out/points.tsv [join $rows "\n"]\n

    set rows [list [join {step value_ns} "\t"]]
    dict for {step value} $steps {
        lappend rows "$step\t$value"
    }
    lappend rows "start\t$start" "end\t$finish"
    write_text $out/steps.tsv [join $rows "\n"]\n

    # nets: routed length by layer, grounded and coupling capacitance of the nominal extraction
    set caps [spef_caps $nominal $nets]
    # and the parallel runs within a micron of each neighbour that couples 0.5 fF or more
    set rows [list [join {net length_um layers ground_pF coupling_pF neighbours runs} "\t"]]
    foreach net $nets {
        set segments [wire_segments $net]
        set lengths [wire_lengths $segments]
        set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
        set layers [join [lmap {layer length} $lengths {format "%s:%.1f" $layer $length}] ","]
        set coupling [dict get $caps $net coupling]
        set neighbours [join [lmap {other value} $coupling {format "%s=%.7f" $other $value}] " "]
        set runs {}
        dict for {other value} $coupling {
            if {$value >= 0.0005 && [string index $other 0] ne "?"} {
                dict for {key run} [parallel_runs $segments [wire_segments $other]] {
                    lappend runs "$other=[join $key :]:[format %.1f $run]"
                }
            }
        }
        lappend rows [join [list $net [format %.2f $total] $layers [format %.7f [dict get $caps $net ground]] \
                                 [format %.7f [tcl::mathop::+ 0.0 {*}[dict values $coupling]]] $neighbours \
                                 [join $runs " "]] "\t"]
    }
    write_text $out/nets.tsv [join $rows "\n"]\n
}

# --- comparison of the two sessions ---

proc read_table {path} {
    set lines [read_lines $path]
    set header [split [lindex $lines 0] "\t"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set row [dict create]
        foreach key $header value [split $line "\t"] {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

proc read_steps {path} {
    set steps [dict create]
    foreach row [read_table $path] {
        dict set steps [dict get $row step] [dict get $row value_ns]
    }
    return $steps
}

proc ps {ns} {
    return [format %+.1f [expr {1000.0 * $ns}]]
}

proc compare {} {
    set out [setting TRACE_OUT]
    set changed_nets {}
    foreach path [setting TRACE_CHANGED_NETS] {
        foreach line [read_lines $path] {
            # names as the DEF writes them, with escapes
            if {[string trim $line] ne ""} {
                lappend changed_nets [string map {\\ ""} [string trim $line]]
            }
        }
    }
    foreach which {base changed} {
        set points($which) [read_table $out/$which/points.tsv]
        set steps($which) [read_steps $out/$which/steps.tsv]
        set nets($which) [dict create]
        foreach row [read_table $out/$which/nets.tsv] {
            dict set nets($which) [dict get $row net] $row
        }
    }
    set pins_base [lmap point $points(base) {list [dict get $point section] [dict get $point pin]}]
    set pins_changed [lmap point $points(changed) {list [dict get $point section] [dict get $point pin]}]
    if {$pins_base ne $pins_changed} {
        fail "the two paths differ in their pins; compare them by hand in $out/*/path.rpt"
    }

    # The launch and capture clocks share their path up to the last common pin; reconvergence pessimism
    # gives back the difference of late and early arrival there.
    set launch {}
    set capture {}
    foreach point $points(base) {
        switch [dict get $point section] {
            "launch clock" {lappend launch [dict get $point pin]}
            "capture clock" {lappend capture [dict get $point pin]}
        }
    }
    set common 0
    while {$common < [llength $launch] && [lindex $launch $common] eq [lindex $capture $common]} {
        incr common
    }

    # Slack lost at each point, in ns: later launch clock or data, earlier capture clock. Each change
    # goes to a cause, the net whose load changed: a cell whose own load changed by less than 0.1 fF
    # changed with its input slew, so its change goes to the cause of the stage before it, as does
    # the wire after it.
    set parts [dict create common 0.0 launch 0.0 data 0.0 capture 0.0]
    set common_shift [dict create "launch clock" 0.0 "capture clock" 0.0]
    set causes [dict create]
    set rows [list [join {section pin cell net cap_base cap_changed slew_base slew_changed delay_base delay_changed lost_ps cause} "\t"]]
    set index [dict create "launch clock" 0 "capture clock" 0]
    set upstream [dict create "launch clock" "" "capture clock" ""]
    foreach old $points(base) new $points(changed) {
        set section [dict get $old section]
        set stream [expr {$section eq "capture clock" ? "capture clock" : "launch clock"}]
        set change [expr {[dict get $new delay_ns] - [dict get $old delay_ns]}]
        set lost [expr {$section eq "capture clock" ? -$change : $change}]
        if {$section eq "data"} {
            set part data
        } else {
            set part [expr {[dict get $index $section] < $common ? "common" : [lindex $section 0]}]
            dict incr index $section
            if {$part eq "common"} {
                dict set common_shift $section [expr {[dict get $common_shift $section] + $change}]
            }
        }
        if {[dict get $new cap_pF] ne ""} {
            set load_change [expr {[dict get $new cap_pF] - [dict get $old cap_pF]}]
            if {abs($load_change) >= 0.0001 || [dict get $upstream $stream] eq ""} {
                dict set upstream $stream [dict get $new net]
            }
        }
        set cause [dict get $upstream $stream]
        dict set parts $part [expr {[dict get $parts $part] + $lost}]
        if {$part ne "common"} {
            if {![dict exists $causes $cause]} {
                dict set causes $cause [dict create launch 0.0 data 0.0 capture 0.0 setup 0.0]
            }
            dict set causes $cause $part [expr {[dict get $causes $cause $part] + $lost}]
        }
        lappend rows [join [list $section [dict get $new pin] [dict get $new cell] [dict get $new net] \
                                 [dict get $old cap_pF] [dict get $new cap_pF] [dict get $old slew_ns] \
                                 [dict get $new slew_ns] [dict get $old delay_ns] [dict get $new delay_ns] \
                                 [ps $lost] [expr {$part eq "common" ? "common clock" : $cause}]] "\t"]
    }
    write_text $out/points_compared.tsv [join $rows "\n"]\n

    # the required time's steps: pessimism given back on the common path, setup time and uncertainty
    # (negative steps), the setup time with the slew at the end
    set step_change [dict create]
    foreach step {{clock reconvergence pessimism} {library setup time} {clock uncertainty}} {
        dict set step_change $step [expr {[dict get $steps(changed) $step] - [dict get $steps(base) $step]}]
    }
    set slack_change [expr {[dict get $steps(changed) slack] - [dict get $steps(base) slack]}]
    dict set parts common [expr {[dict get $parts common] - [dict get $step_change {clock reconvergence pessimism}]}]
    set setup_lost [expr {-[dict get $step_change {library setup time}]}]
    set last_cause [dict get $upstream "launch clock"]
    dict set causes $last_cause setup [expr {[dict get $causes $last_cause setup] + $setup_lost}]
    set uncertainty_lost [expr {-[dict get $step_change {clock uncertainty}]}]

    set report {}
    lappend report "Worst setup path to [setting TRACE_END]"
    lappend report "start [dict get $steps(base) start], slack [format %.4f [dict get $steps(base) slack]] ns in the base layout,\
 [format %.4f [dict get $steps(changed) slack]] ns in the changed one ([ps $slack_change] ps)"
    lappend report ""
    lappend report "Slack lost by part of the path (ps)"
    set by_part [list \
        [list "clock common path: [ps [dict get $common_shift {launch clock}]] at launch,\
 [ps [dict get $common_shift {capture clock}]] at capture, pessimism given back\
 [ps [dict get $step_change {clock reconvergence pessimism}]]" [dict get $parts common]] \
        [list "launch clock after the common pin" [dict get $parts launch]] \
        [list "data path" [dict get $parts data]] \
        [list "capture clock after the common pin (later is a gain)" [dict get $parts capture]] \
        [list "library setup time at the end" $setup_lost] \
        [list "clock uncertainty" $uncertainty_lost]]
    set total 0.0
    foreach line $by_part {
        lassign $line text value
        set total [expr {$total + $value}]
        lappend report [format "  %-86s %7s" $text [ps $value]]
    }
    lappend report [format "  %-86s %7s" "sum" [ps $total]]
    lappend report [format "  %-86s %7s" "slack lost" [ps [expr {-$slack_change}]]]
    if {abs($total + $slack_change) > 0.00005} {
        fail "the parts add up to [ps $total] ps, the slack changed by [ps $slack_change] ps"
    }

    lappend report ""
    lappend report "Slack lost by the net whose load changed (ps): launch clock after the common pin, data path,"
    lappend report "capture clock after the common pin, setup time, and in all; the common path as above"
    lappend report [format "  %-52s %7s %7s %7s %7s %7s" net launch data capture setup all]
    set total [dict get $parts common]
    lappend report [format "  %-52s %7s %7s %7s %7s %7s" "(clock common path, less pessimism given back)" "" "" "" "" [ps $total]]
    dict for {cause lost} $causes {
        set all [tcl::mathop::+ {*}[dict values $lost]]
        set total [expr {$total + $all}]
        lappend report [format "  %-52s %7s %7s %7s %7s %7s" $cause [ps [dict get $lost launch]] [ps [dict get $lost data]] \
                            [ps [dict get $lost capture]] [ps [dict get $lost setup]] [ps $all]]
    }
    set total [expr {$total + $uncertainty_lost}]
    lappend report [format "  %-52s %7s %7s %7s %7s %7s" "(clock uncertainty)" "" "" "" "" [ps $uncertainty_lost]]
    lappend report [format "  %-52s %7s %7s %7s %7s %7s" sum "" "" "" "" [ps $total]]
    if {abs($total + $slack_change) > 0.00005} {
        fail "the causes add up to [ps $total] ps, the slack changed by [ps $slack_change] ps"
    }

    # every net of the path: load at its driver, length, and the coupling that changed, by neighbour
    lappend report ""
    lappend report "Nets of the path: load at the driver (pF, corner), routed length (um), grounded and coupling"
    lappend report "capacitance of the nominal extraction (fF), and each neighbour whose coupling changed by 0.1 fF or"
    lappend report "more (* a net that the change routed)"
    set scale [setting TRACE_CAP_SCALE]
    foreach point $points(changed) old $points(base) {
        if {[dict get $point cap_pF] eq ""} {
            continue
        }
        set net [dict get $point net]
        set a [dict get $nets(base) $net]
        set b [dict get $nets(changed) $net]
        lappend report [format "%-14s %-34s load %.4f > %.4f  length %.1f > %.1f  ground %.2f > %.2f  coupling %.2f > %.2f" \
                            [dict get $point section] $net [dict get $old cap_pF] [dict get $point cap_pF] \
                            [dict get $a length_um] [dict get $b length_um] [expr {1000 * [dict get $a ground_pF]}] \
                            [expr {1000 * [dict get $b ground_pF]}] [expr {1000 * [dict get $a coupling_pF]}] \
                            [expr {1000 * [dict get $b coupling_pF]}]]
        set before [dict create]
        foreach item [dict get $a neighbours] {
            lassign [split $item =] other value
            dict set before $other $value
        }
        set after [dict create]
        foreach item [dict get $b neighbours] {
            lassign [split $item =] other value
            dict set after $other $value
        }
        set others [lsort -unique [concat [dict keys $before] [dict keys $after]]]
        set moves {}
        foreach other $others {
            set change [expr {[value_or_zero $after $other] - [value_or_zero $before $other]}]
            if {abs($change) >= 0.0001} {
                lappend moves [list $other $change]
            }
        }
        set runs [dict create]
        foreach item [dict get $b runs] {
            set at [string last = $item]
            dict lappend runs [string range $item 0 $at-1] [string range $item $at+1 end]
        }
        foreach move [lsort -real -decreasing -index 1 $moves] {
            lassign $move other change
            set beside ""
            if {[dict exists $runs $other]} {
                set beside "  [join [lmap run [dict get $runs $other] {
                    lassign [split $run :] layer distance length
                    format "%s %.1f um at %.2f um" $layer $length $distance
                }] ", "]"
            }
            lappend report [format "      %s%-40s %+.2f fF%s" [expr {$other in $changed_nets ? "*" : " "}] $other \
                                [expr {1000 * $change}] $beside]
        }
    }
    write_text $out/attribution.txt [join $report "\n"]\n
    puts [join $report "\n"]
}

if {[info exists ::env(TRACE_SESSION)]} {
    run_session $::env(TRACE_SESSION)
    exit
}
file mkdir [setting TRACE_OUT]
foreach which {base changed} {
    set log [file join [setting TRACE_OUT] $which.log]
    set ::env(TRACE_SESSION) $which
    set failed [catch {exec [info nameofexecutable] -no_splash -exit -no_init -threads [setting TRACE_THREADS] \
                           [info script] > $log 2>@1}]
    unset ::env(TRACE_SESSION)
    if {$failed} {
        fail "the session of the $which layout failed, log in $log"
    }
}
compare
