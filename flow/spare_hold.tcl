# Spares held in place, release 3.0 (after repair at placement)
#
# The ID is read on the fabric side, so each bit's tie-high and tie-low abut each other beside the
# register of ID bit 8 + b (SPARE_VERSION_BESIDE with the bit index). This runs after the tie repair,
# which moves every loaded tie to its load and so split the pairs of release 2.1 by up to 451 um.
# Every spare, regional gate, tie and version cell is then FIRM: the repair after the clock tree places
# a crowded die again from where its cells stand, which moved the spares 50 um at the median and up to
# 322 um, so that islands lost their reach (run p33). Held, they keep their place and the logic moves
# around them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open [report_file spare_hold.rpt] w]

# orientation of each row by its y
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# x intervals taken by pairs, by row
set taken [dict create]
proc pair_free {taken x y width} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach interval [dict get $taken $y] {
        lassign $interval x0 x1
        if {$x < $x1 && $x + $width > $x0} {
            return 0
        }
    }
    return 1
}

set prefix $::env(SPARE_VERSION_BESIDE)
for {set bit 0} {$bit < 8} {incr bit} {
    set wanted "$prefix\[[expr {8 + $bit}]\]"
    set register ""
    foreach inst [$block getInsts] {
        if {[string first $wanted [string map {\\ ""} [$inst getName]]] == 0} {
            set register $inst
            break
        }
    }
    if {$register eq ""} {
        error "version field: no register $wanted"
    }
    set high [$block findInst "u_ahb.u_version.g_bit\\\[$bit\\\].u_high"]
    set low [$block findInst "u_ahb.u_version.g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "version field: no tie pair for bit $bit"
    }
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

    # east of the register, else west, else the rows above and below
    set box [$register getBBox]
    set candidates [list [list [$box xMax] [$box yMin]] [list [expr {[$box xMin] - $width}] [$box yMin]]]
    foreach offset {1 -1 2 -2} {
        lappend candidates [list [$box xMin] [expr {[$box yMin] + $offset * $row_height}]]
    }
    set place ""
    foreach candidate $candidates {
        lassign $candidate x y
        if {$x >= [$core xMin] && $x + $width <= [$core xMax] && [dict exists $row_orient $y] \
                && [pair_free $taken $x $y $width]} {
            set place $candidate
            break
        }
    }
    if {$place eq ""} {
        error "version field: no room beside $wanted"
    }
    lassign $place x y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach inst [list $high $low] {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    puts $report [format "bit %d (ID bit %d): pair at (%.2f, %.2f) um, beside %s" $bit [expr {8 + $bit}] \
        [expr {[lindex $place 0] / double($dbu)}] [expr {$y / double($dbu)}] [$register getName]]
}

# Each regional spare gate keeps its tie-low and tie-high abutted, east of it or else west, so that the
# wire a change moves to open the region stays a few microns long.
foreach gate [$block getInsts] {
    if {![string match spare_region*_cg [$gate getName]]} {
        continue
    }
    set region [string range [$gate getName] 0 end-3]
    set low [$block findInst ${region}_tielo]
    set high [$block findInst ${region}_tiehi]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "spare regions: no tie pair beside [$gate getName]"
    }
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set box [$gate getBBox]
    set y [$box yMin]
    set place ""
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}]] {
        if {$x >= [$core xMin] && $x + $width <= [$core xMax] && [pair_free $taken $x $y $width]} {
            set place $x
            break
        }
    }
    if {$place eq ""} {
        error "spare regions: no room beside [$gate getName]"
    }
    dict lappend taken $y [list [$box xMin] [$box xMax]] [list $place [expr {$place + $width}]]
    set x $place
    foreach inst [list $low $high] {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    $gate setPlacementStatus FIRM
    puts $report [format "%s: gate and ties at (%.2f, %.2f) um" $region [expr {[$box xMin] / double($dbu)}] \
        [expr {$y / double($dbu)}]]
}
close $report

# every spare held where it was legalized
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

detailed_placement
check_placement -verbose -report_file_name [report_file spare_hold_faults.rpt]
