# Release 2.2: the metal-change patch applied to the pins of release 2.1's routed database. Cells,
# places and wires stay; the nets whose pins change are listed for the router.

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
set inst_count [llength [$block getInsts]]

# Names in the patch are written without escapes, as the report prints them.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ {\[} ] {\]}} $name]]
    }
    return $net
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# the patch, every line checked before anything changes
set errors {}
set pin_lines {}
set splices {}
set seen_pins [dict create]
set new_nets {}
set number 0
set file [open $::env(ECO2_PATCH)]
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set where "line $number"
    switch -- [lindex $words 0] {
        pin {
            if {[llength $words] != 4} {
                lappend errors "$where: a pin line is 'pin INSTANCE PIN NET': $line"
                continue
            }
            lassign $words -> inst_name pin_name net_name
            set inst [find_inst $inst_name]
            if {$inst eq "NULL"} {
                lappend errors "$where: no instance $inst_name"
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                lappend errors "$where: instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
                continue
            }
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                lappend errors "$where: $inst_name/$pin_name is a supply pin"
                continue
            }
            if {[dict exists $seen_pins $inst_name/$pin_name]} {
                lappend errors "$where: $inst_name/$pin_name is named again (first on line [dict get $seen_pins $inst_name/$pin_name])"
                continue
            }
            dict set seen_pins $inst_name/$pin_name $number
            set target $net_name
            if {$net_name ne "-"} {
                set net [find_net $net_name]
                if {$net ne "NULL"} {
                    set target [$net getName]
                    if {[$net getSigType] in {POWER GROUND}} {
                        lappend errors "$where: $net_name is a supply net"
                        continue
                    }
                } elseif {![regexp {^eco2_\w+$} $net_name]} {
                    lappend errors "$where: no net $net_name in the layout, and a new net must be named eco2_ and word characters"
                    continue
                } elseif {$net_name ni $new_nets} {
                    lappend new_nets $net_name
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old getName] eq $target} {
                lappend errors "$where: $inst_name/$pin_name is already on $net_name"
                continue
            }
            if {$old eq "NULL" && $net_name eq "-"} {
                lappend errors "$where: $inst_name/$pin_name is already open"
                continue
            }
            lappend pin_lines [list $number $inst $iterm $net_name]
        }
        splice {
            if {[llength $words] != 3} {
                lappend errors "$where: a splice line is 'splice INSTANCE CHAIN': $line"
                continue
            }
            set inst [find_inst [lindex $words 1]]
            if {$inst eq "NULL"} {
                lappend errors "$where: no instance [lindex $words 1]"
                continue
            }
            if {[$inst findITerm SCD] eq "NULL"} {
                lappend errors "$where: [lindex $words 1] ([[$inst getMaster] getName]) is no scan flop"
                continue
            }
            lappend splices [list [$inst getName] [lindex $words 2]]
        }
        default {
            if {[regexp {^(create|add|insert|cell|inst|place)} [lindex $words 0]]} {
                lappend errors "$where: a metal-only change creates no cell: $line"
            } else {
                lappend errors "$where: unknown line: $line"
            }
        }
    }
}
close $file
if {![llength $pin_lines] && ![llength $errors]} {
    lappend errors "the patch changes no pin"
}

proc refuse {errors} {
    foreach error $errors {
        puts "eco2 patch: $error"
    }
    puts "eco2 patch: [llength $errors] lines refused, nothing changed"
    exit 1
}
if {[llength $errors]} {
    refuse $errors
}

# the changes
# Spares are dont_touch from the tree on, which the database enforces on their pins; the mark is
# lifted for the change and put back.
set changed {}
set report [open [report_file eco2_patch.rpt] w]
foreach entry $pin_lines {
    lassign $entry number inst iterm net_name
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$net_name eq "-"} {
        set net NULL
    } else {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set touched_nets {}
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend touched_nets $other
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach other $touched_nets {
        $other setDoNotTouch 1
    }
    $inst setDoNotTouch $touch
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other getName] ni $changed} {
            lappend changed [$other getName]
        }
    }
    puts $report [format "line %-4d %s/%s  %s -> %s" $number [$inst getName] [[$iterm getMTerm] getName] $old_name \
                      [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# An output joined to a net that has a driver, and loads left without one, found once every line is in
foreach entry $pin_lines {
    lassign $entry number inst iterm net_name
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] in {OUTPUT INOUT} && [llength [drivers $net]] > 1} {
        lappend errors "line $number: output [$inst getName]/[[$iterm getMTerm] getName] joins [$net getName],\
            which [join [drivers $net] {, }] drive"
    }
}
foreach name $changed {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 0 && ![llength [drivers $net]]} {
        lappend errors "net $name is left with $pins loads and no driver"
    }
}
if {[llength [$block getInsts]] != $inst_count} {
    lappend errors "the instance count went from $inst_count to [llength [$block getInsts]]"
}
if {[llength $errors]} {
    close $report
    refuse $errors
}

foreach name $changed {
    set net [$block findNet $name]
    puts $report [format "net %-40s %d pins, drivers: %s" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
                      [join [drivers $net] {, }]]
}
foreach entry $splices {
    puts $report "splice [lindex $entry 0] into chain [lindex $entry 1]"
}
puts $report "pins rewired: [llength $pin_lines]; nets changed: [llength $changed], [llength $new_nets] of them new"
close $report

set file [open $::env(RESULTS_DIR)/eco2_changed_nets.txt w]
puts $file [join $changed "\n"]
close $file
set file [open $::env(RESULTS_DIR)/eco2_splices.txt w]
foreach entry $splices {
    puts $file [join $entry "\t"]
}
close $file

write_def $::env(RESULTS_DIR)/eco2_patched.def
write_db $::env(RESULTS_DIR)/eco2_patched.odb
write_verilog $::env(RESULTS_DIR)/eco2.v
puts "eco2 patch: [llength $pin_lines] pins rewired, [llength $changed] nets changed"
