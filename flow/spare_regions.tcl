# Regional spare clock gates of release 3.0, made after flow/spare_islands.tcl
#
# Each island's clock gate takes its clock from one ordinary clock gate per region, whose enable sits on
# a tie-low with a tie-high abutted, so the branches to the islands stay still until a change in metal
# moves that one wire to the tie-high. The core clock's islands form SPARE_REGIONS regions and the
# fabric clock's one more. The regions join the spare map, so that protection and the spare check count
# their cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc region_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare regions: no cell $name"
    }
    return $master
}

# islands of the map
set islands {}
set map [open [report_file spare_map.tsv]]
gets $map
while {[gets $map line] >= 0} {
    lassign [split $line \t] island clock x y
    lappend islands [list $island $clock [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $map

# Regions on clk by bisection: the islands are split at the median across the wider spread of their
# centres, in shares of the regions left, until each part is one region. The hclk islands are one more.
proc region_split {islands count} {
    if {$count <= 1 || [llength $islands] <= 1} {
        return [list $islands]
    }
    set xs [lmap island $islands {lindex $island 2}]
    set ys [lmap island $islands {lindex $island 3}]
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set axis [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0] >= [lindex $ys_sorted end] - [lindex $ys_sorted 0] ? 2 : 3}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $islands]]
    set left [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * $left / double($count))}]
    return [concat [region_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [region_split [lrange $sorted $cut end] [expr {$count - $left}]]]
}
set core_islands {}
set fabric_islands {}
foreach island $islands {
    if {[lindex $island 1] eq "hclk"} {
        lappend fabric_islands $island
    } else {
        lappend core_islands $island
    }
}
set regions [dict create]
set index 0
foreach part [region_split $core_islands $::env(SPARE_REGIONS)] {
    dict set regions [format "clk %d" $index] $part
    incr index
}
if {[llength $fabric_islands]} {
    dict set regions [format "hclk %d" $index] $fabric_islands
}

# Function clock gates on each clock's own tree, where the free-running tree already reaches. A
# regional gate stands beside the one nearest its islands' centre, so that the free-running tree needs
# no branch of its own to reach it; the gated branch from there to the islands is still at idle.
set function_gates [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [spare_tree_root [$inst findITerm CLK]]
    if {[dict exists $function_gates $clock]} {
        lassign [spare_centre $inst] gx gy
        dict lappend function_gates $clock [list $inst $gx $gy]
    }
}

# one gate a region, beside the function gate nearest the centre of its islands, with its tie pair
set gate_master [region_master $::env(SPARE_CLOCK_GATE)]
set high_master [region_master sg13g2_tiehi]
set low_master [region_master sg13g2_tielo]
set map [open [report_file spare_map.tsv] a]
set report [open [report_file spare_regions.rpt] w]
set index 0
foreach key [dict keys $regions] {
    set members [dict get $regions $key]
    set clock [lindex $key 0]
    set name region$index
    incr index
    set sx 0
    set sy 0
    foreach island $members {
        incr sx [lindex $island 2]
        incr sy [lindex $island 3]
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set nearest ""
    foreach candidate [dict get $function_gates $clock] {
        lassign $candidate inst gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    if {$nearest eq ""} {
        error "spare regions: no function clock gate on the $clock tree"
    }
    set neighbour [lindex $nearest 1]
    lassign [[lindex $nearest 1] getLocation] x y

    # the gate takes the clock and scan enable that the first island's gate had
    set first [$block findInst spare_[lindex $members 0 0]_cg0]
    if {$first eq "NULL"} {
        error "spare regions: no clock gate for island [lindex $members 0 0]"
    }
    set clock_net [[$neighbour findITerm CLK] getNet]
    set enable_net [[$first findITerm SCE] getNet]
    set gate [odb::dbInst_create $block $gate_master spare_${name}_cg]
    set gclk [odb::dbNet_create $block spare_${name}_gclk]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $enable_net
    [$gate findITerm GCLK] connect $gclk
    foreach island $members {
        set island_gate [$block findInst spare_[lindex $island 0]_cg0]
        if {$island_gate eq "NULL"} {
            error "spare regions: no clock gate for island [lindex $island 0]"
        }
        [$island_gate findITerm CLK] disconnect
        [$island_gate findITerm CLK] connect $gclk
    }

    # enable tied low, its tie-high abutted for a later change
    set low [odb::dbInst_create $block $low_master spare_${name}_tielo]
    set high [odb::dbInst_create $block $high_master spare_${name}_tiehi]
    set enable [odb::dbNet_create $block spare_${name}_enable]
    set enable_high [odb::dbNet_create $block spare_${name}_enable_high]
    [$low findITerm L_LO] connect $enable
    [$high findITerm L_HI] connect $enable_high
    [$gate findITerm GATE] connect $enable
    foreach object [list $low $high $enable $enable_high] {
        $object setDoNotTouch 1
    }

    # placed in a row; legalization follows in the scan stitch stage
    set cx $x
    set cells {}
    foreach inst [list $gate $low $high] {
        $inst setLocation $cx $y
        $inst setPlacementStatus PLACED
        incr cx [[$inst getMaster] getWidth]
        lappend cells [$inst getName]:[[$inst getMaster] getName]
    }
    puts $map [format "%s\t%s\t%.2f\t%.2f\t%s" $name $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [join $cells " "]]
    puts $report [format "%s on %s at (%.1f, %.1f) um beside %s: %d islands, %s" $name $clock [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$neighbour getName] [llength $members] [join [lmap island $members {lindex $island 0}] " "]]
}
close $map

close $report
puts "spare regions: [dict size $regions] regional clock gates"
