# Capture registers beside the read-data pins of their SRAM
#
# Every register whose D is on an A_DOUT net of an SRAM is placed in the rows just outside the
# macro's halo on its pin side, CAPTURE_ROW_GAP rows out, filling columns of CAPTURE_ROWS registers
# in the order of their pins' x, so that each bit's registers stand closest to its pin. The registers
# are set FIRM, which global and detailed placement leave where they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set depth $::env(CAPTURE_ROWS)
set gap $::env(CAPTURE_ROW_GAP)
if {![string is integer -strict $depth] || $depth < 1 || ![string is integer -strict $gap] || $gap < 0} {
    error "capture placement: CAPTURE_ROWS '$depth' and CAPTURE_ROW_GAP '$gap' must be whole numbers, rows at least 1"
}

# row levels
# Rows are cut around the halos, so one level can hold several segments.
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}

# cells already placed and the blockages, by what they cover
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc capture_box_free {taken x0 y0 x1 y1} {
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# true if [x0, x1] lies inside one segment of the level
proc capture_in_row {segments x0 x1} {
    foreach segment $segments {
        lassign $segment low high
        if {$x0 >= $low && $x1 <= $high} {
            return 1
        }
    }
    return 0
}

# column of registers aimed so that its D pins stand at the mean x of their pins
proc capture_column {members d_offset} {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    return [list [expr {$mean - $d_offset}] $members]
}

set report_lines {}
set placed_total 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]

    # read-data pins and their registers
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lappend pins [list $bit $pin_x $pin_y $iterm]
    }
    if {![llength $pins]} {
        error "capture placement: [$macro getName] has no A_DOUT pin"
    }
    set registers {}
    set pin_ys {}
    foreach pin $pins {
        lassign $pin bit pin_x pin_y iterm
        lappend pin_ys $pin_y
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            error "capture placement: [$net getName] from [$macro getName]/A_DOUT\[$bit\] reaches a port"
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $macro} {
                continue
            }
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master findMTerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D" || [$master findMTerm SCE] eq "NULL"} {
                error "capture placement: [$inst getName]/[[$load getMTerm] getName] ([$master getName]) on\
                    [$net getName] from [$macro getName]/A_DOUT\[$bit\] is not a scan register's D"
            }
            lappend registers [list $pin_x $pin_y $bit [$inst getName] $inst]
        }
    }
    if {![llength $registers]} {
        error "capture placement: no register on the read data of [$macro getName]"
    }
    # pins by x, then bit and name, so the order repeats
    set registers [lsort -dictionary -index 3 $registers]
    set registers [lsort -integer -index 2 $registers]
    set registers [lsort -integer -index 0 $registers]

    # pin side: the edge of the macro that the read-data pins lie on
    set mean_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]
    set north [expr {abs($mean_y - [$macro_box yMax]) < abs($mean_y - [$macro_box yMin])}]

    # the rows outside the halo on that side, nearest first
    set candidates {}
    foreach y [dict keys $levels] {
        set top [lindex [dict get $levels $y] 0 4]
        if {$north && $y >= [$macro_box yMax] + $halo} {
            lappend candidates $y
        } elseif {!$north && $top <= [$macro_box yMin] - $halo} {
            lappend candidates $y
        }
    }
    set candidates [lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] $candidates]
    set used [lrange $candidates $gap [expr {$gap + $depth - 1}]]
    if {[llength $used] < $depth} {
        error "capture placement: [$macro getName] has [llength $candidates] rows on its pin side, needs [expr {$gap + $depth}]"
    }
    set first_segments [dict get $levels [lindex $used 0]]
    set site [lindex $first_segments 0 3]
    set row_origin [lindex $first_segments 0 0]

    # columns of registers, each aimed at the mean x of its pins
    set width [[[lindex $registers 0 4] getMaster] getWidth]
    foreach register $registers {
        if {[[[lindex $register 4] getMaster] getWidth] != $width} {
            error "capture placement: the registers of [$macro getName] differ in width"
        }
    }
    # A column ends when full or where the next pin lies more than a register's width from its first,
    # so that no column straddles the gap between the two halves of the pins. Columns aim their D pins.
    set d_box [[[[lindex $registers 0 4] getMaster] findMTerm D] getBBox]
    set d_offset [expr {([$d_box xMin] + [$d_box xMax]) / 2.0}]
    set columns {}
    set members {}
    foreach register $registers {
        if {[llength $members] == $depth || ([llength $members] && [lindex $register 0] - [lindex $members 0 0] > $width)} {
            lappend columns [capture_column $members $d_offset]
            set members {}
        }
        lappend members $register
    }
    lappend columns [capture_column $members $d_offset]

    # west to east without overlap, on the site grid
    set low [expr {[$macro_box xMin] - $halo}]
    set high [expr {[$macro_box xMax] + $halo}]
    set xs {}
    set next $low
    foreach column $columns {
        set x [expr {max($next, [lindex $column 0])}]
        set x [expr {$row_origin + int(ceil(($x - $row_origin) / double($site))) * $site}]
        lappend xs $x
        set next [expr {$x + $width}]
    }

    # Half of the largest push to the east is given back, so that the columns straddle their pins.
    set push [tcl::mathfunc::max 0 {*}[lmap x $xs column $columns {expr {$x - [lindex $column 0]}}]]
    set shift [expr {int(($push / 2.0) / $site) * $site}]
    set shift [expr {min($shift, [lindex $xs 0] - $low)}]
    set shift [expr {int($shift / $site) * $site}]
    set xs [lmap x $xs {expr {$x - $shift}}]
    if {[lindex $xs end] + $width > $high} {
        error "capture placement: [llength $columns] columns of [$macro getName] reach past its halo"
    }

    # place and fix
    set distance 0.0
    set count 0
    set rows_taken {}
    foreach x $xs column $columns {
        foreach member [lindex $column 1] y $used {
            if {$member eq ""} {
                continue
            }
            lassign $member pin_x pin_y bit name inst
            set segments [dict get $levels $y]
            set height [expr {[lindex $segments 0 4] - $y}]
            if {![capture_in_row $segments $x [expr {$x + $width}]]
                || ![capture_box_free $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                error "capture placement: $name finds no free sites at ([expr {double($x) / $dbu}],\
                    [expr {double($y) / $dbu}]) beside [$macro getName]"
            }
            set orient [lindex $segments 0 2]
            foreach segment $segments {
                if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
                    set orient [lindex $segment 2]
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            if {$y ni $rows_taken} {
                lappend rows_taken $y
            }
            set d_box [[$inst findITerm D] getBBox]
            set d_x [expr {([$d_box xMin] + [$d_box xMax]) / 2}]
            set d_y [expr {([$d_box yMin] + [$d_box yMax]) / 2}]
            set distance [expr {max($distance, double(abs($d_x - $pin_x) + abs($d_y - $pin_y)) / $dbu)}]
            incr count
        }
    }
    incr placed_total $count
    set row_list [lmap y $rows_taken {format %.2f [expr {double($y) / $dbu}]}]
    lappend report_lines [format "%-40s %-5s %3d registers in %2d columns, rows at y %s um, pin to D at most %.1f um" \
                              [$macro getName] [expr {$north ? "north" : "south"}] $count [llength $columns] \
                              [join $row_list ", "] $distance]
}

# report
set report [open [report_file capture_place.rpt] w]
puts $report "capture registers: $placed_total placed and set FIRM, $depth rows deep, $gap rows out from the halo"
puts $report "largest distance is Manhattan, from the A_DOUT pin's centre to the D pin's"
foreach line $report_lines {
    puts $report $line
}
close $report
puts "capture placement: $placed_total registers beside [llength $report_lines] SRAMs"
