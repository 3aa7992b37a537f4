# Clock insertion delay and skew by group of sinks, at each corner, into clock_groups.rpt
#
# Groups are the registers behind each clock gate, each SRAM on its own, and the registers of each
# clock that no gate drives. A sink's arrival is read from the timing checks at its inputs: the early
# arrival from setup's capture and the late one from hold's. Per group and corner the report gives the
# earliest early and the latest late arrival and their difference, derates included and no CRPR, as
# report_clock_latency counts them. Needs a loaded design with its corners, constraints and parasitics.

proc clock_groups_report {} {
    set block [ord::get_db_block]

    # sinks and the group each belongs to
    # A sink's clock is followed up through buffers and inverters to a clock gate or a port.
    set group_of [dict create]
    set kinds [dict create]
    set untraced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [string map {\\ ""} [$inst getName]]
        if {[$master isBlock]} {
            set iterm [$inst findITerm A_CLK]
            if {$iterm eq "NULL"} {
                error "clock groups: the macro $name has no A_CLK pin"
            }
            dict set group_of $name "SRAM $name"
            dict set kinds "SRAM $name" 1
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$lib_cell eq "" || ![get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            continue
        }
        set group ""
        for {set step 0} {$step < 100 && $group eq ""} {incr step} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set group "unclocked"
                break
            }
            foreach bterm [$net getBTerms] {
                set group "free registers of [$bterm getName]"
            }
            if {$group ne ""} {
                break
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                set group "undriven"
                break
            }
            set driver_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
            if {$driver_cell ne "" && [get_property $driver_cell is_clock_gate]} {
                set group "gate [string map {\\ ""} [$driver getName]]"
            } elseif {$driver_cell ne "" && ([get_property $driver_cell is_buffer] || [get_property $driver_cell is_inverter])} {
                set iterm ""
                foreach candidate [$driver getITerms] {
                    if {[$candidate isInputSignal]} {
                        set iterm $candidate
                    }
                }
            } else {
                set group "driven by [string map {\\ ""} [$driver getName]]"
            }
        }
        if {$group eq ""} {
            set group "untraced"
        }
        dict set group_of $name $group
        dict set kinds $group 1
    }

    # arrivals of every sink at each corner
    set corners [lmap scene [sta::scenes] {$scene name}]
    set arrivals [dict create]
    foreach corner $corners {
        foreach side {max min} {
            foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 10000000 \
                             -endpoint_path_count 1] {
                if {[$end is_unconstrained] || ![$end is_check] || [$end target_clk] eq "NULL"} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects [$end pin]]]
                if {![dict exists $group_of $name]} {
                    continue
                }
                set arrival [sta::time_sta_ui [$end target_clk_delay]]
                set key $corner,$side,$name
                if {![dict exists $arrivals $key]} {
                    dict set arrivals $key $arrival
                } elseif {$side eq "max"} {
                    dict set arrivals $key [expr {min([dict get $arrivals $key], $arrival)}]
                } else {
                    dict set arrivals $key [expr {max([dict get $arrivals $key], $arrival)}]
                }
            }
        }
    }

    # per group and corner
    set members [dict create]
    dict for {name group} $group_of {
        dict lappend members $group $name
    }
    set report [open [report_file clock_groups.rpt] w]
    puts $report "clock insertion delay and skew by group, ns: earliest early and latest late arrival, derates in, no CRPR"
    puts $report "a sink without a timing check at a corner is counted under 'untimed' and left out of that corner's figures"
    set header [format "%-64s %5s" group sinks]
    foreach corner $corners {
        append header [format " | %-6s %7s %7s %7s %7s" $corner min max skew untimed]
    }
    puts $report $header
    set worst [dict create]
    foreach group [lsort -dictionary [dict keys $members]] {
        set names [dict get $members $group]
        set line [format "%-64s %5d" $group [llength $names]]
        foreach corner $corners {
            set early {}
            set late {}
            set untimed 0
            foreach name $names {
                if {![dict exists $arrivals $corner,max,$name] || ![dict exists $arrivals $corner,min,$name]} {
                    incr untimed
                    continue
                }
                lappend early [dict get $arrivals $corner,max,$name]
                lappend late [dict get $arrivals $corner,min,$name]
            }
            if {[llength $early]} {
                set first [tcl::mathfunc::min {*}$early]
                set last [tcl::mathfunc::max {*}$late]
                append line [format " | %-6s %7.3f %7.3f %7.3f %7d" "" $first $last [expr {$last - $first}] $untimed]
                if {![string match "SRAM *" $group]} {
                    dict set worst $corner [expr {max([expr {[dict exists $worst $corner] ? [dict get $worst $corner] : 0.0}],
                                                      $last - $first)}]
                }
            } else {
                append line [format " | %-6s %7s %7s %7s %7d" "" - - - $untimed]
            }
        }
        puts $report $line
    }
    foreach corner $corners {
        if {[dict exists $worst $corner]} {
            puts $report [format "largest skew within a group of registers at %s: %.3f ns" $corner [dict get $worst $corner]]
        }
    }
    close $report
    puts "clock groups: [dict size $members] groups of [dict size $group_of] sinks in [report_file clock_groups.rpt]"
}

clock_groups_report
