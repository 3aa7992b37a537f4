# Release 2.2's database: the patched one of release 2.1 with the changed nets' new wiring from the
# final DEF, written back and held to it; then router violations and antennas

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/eco2_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routing statements of the routed nets, changed and moved aside, from the final DEF
set changed {}
set file [open $::env(RESULTS_DIR)/eco2_routed_nets.txt]
foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
        lappend changed $name
    }
}
close $file
set file [open $::env(ECO2_DEF)]
set final [read $file]
close $file
set statements [dict create]
set in_nets 0
set current ""
foreach line [split $final "\n"] {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {$line eq "END NETS"} {
        break
    } elseif {$in_nets} {
        if {[regexp {^    - (\S+)} $line -> name]} {
            set current [expr {$name in $changed ? $name : ""}]
        }
        if {$current ne ""} {
            dict append statements $current "$line\n"
        }
    }
}

# The DEF's wiring through the database's wire encoder, as the DEF reader takes it
proc encode {net text} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $text]
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 0} {
        return
    }
    set ndr [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    incr at
    set x 0
    set y 0
    while {$at < [llength $tokens] && [lindex $tokens $at] ne ";"} {
        set layer [$tech findLayer [lindex $tokens $at]]
        incr at
        set taper [expr {[lindex $tokens $at] eq "TAPER"}]
        if {$taper} {
            incr at
        }
        if {$ndr ne "NULL" && !$taper} {
            $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
        } else {
            $encoder newPath $layer ROUTED
        }
        while {$at < [llength $tokens] && [lindex $tokens $at] ni {NEW ;}} {
            set token [lindex $tokens $at]
            if {$token eq "("} {
                set close [lsearch -exact -start $at $tokens ")"]
                set values [lrange $tokens [expr {$at + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set at [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                $encoder addRect {*}[lrange $tokens [expr {$at + 2}] [expr {$at + 5}]]
                incr at 7
            } elseif {[$tech findVia $token] ne "NULL"} {
                $encoder addTechVia [$tech findVia $token]
                incr at
            } elseif {[$block findVia $token] ne "NULL"} {
                $encoder addVia [$block findVia $token]
                incr at
            } else {
                error "eco2 check: net [$net getName]: wiring not read at '$token'"
            }
        }
        if {[lindex $tokens $at] eq "NEW"} {
            incr at
        }
    }
    $encoder end
}

foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    encode $net [dict get $statements $name]
}

# The database written back must be the final DEF, line for line.
write_def $::env(RESULTS_DIR)/eco2_check.def
set file [open $::env(RESULTS_DIR)/eco2_check.def]
set written [read $file]
close $file
regsub {^# generated-by:[^\n]*\n} $written "" written
regsub {^# generated-by:[^\n]*\n} $final "" final
if {$written ne $final} {
    error "eco2 check: the database written back differs from $::env(ECO2_DEF)"
}
file delete $::env(RESULTS_DIR)/eco2_check.def
unset written final
save_stage eco2

# No diode can go in without a cell, so an antenna violation goes back to the patch: a new layer order
# or another spare.
report_route eco2
set file [open [report_file eco2_route.rpt]]
set summary [read $file]
close $file
regexp {router violations: (\d+)} $summary -> markers
regexp {antenna violations: (\d+)} $summary -> antennas
if {$antennas} {
    set file [open [report_file eco2_antennas.rpt]]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} {
            puts "eco2 check: antenna violation on net $net"
        }
    }
    close $file
}
if {$markers || $antennas} {
    error "eco2 check: $markers router violations and $antennas antenna violations on the final layout"
}
puts "eco2 check: the database equals the final DEF; no router violation, no antenna violation"
