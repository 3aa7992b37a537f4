# Spare-cell islands of release 2.1, placed after global placement
#
# A later change in metal only must find spare gates, buffers and flops within reach of the registers
# it changes; the specification's table of what must be within reach is SPARE_TARGETS (section
# "Release 2.1: spare cells and a metal-programmable version"). The plan is made first and the cells
# are created once it holds:
#   1. Windows of SPARE_WINDOW um square cover the core. A window counts if at least SPARE_WINDOW_MIN_FREE
#      of it may hold an island, that is lies outside every macro, its halo and SPARE_MACRO_CLEARANCE
#      beyond (the capture registers' rows), and outside every capture channel between two macros.
#   2. Each window gets a standard island at the centre of its placed logic, moved to the nearest point
#      that may hold an island if the centre may not.
#   3. The hclk island stands at the centre of the fabric registers.
#   4. While a register of the bus slave lacks its row's inventory, the nearest standard island within
#      reach takes the dense mix, or a dense island is added beside the register.
#   5. While a fabric register lacks its row's inventory, an hclk island is added at the centre of the
#      lacking registers near it, and so is a standard island where a unit's register lacks its own.
# Reach is judged SPARE_REACH_MARGIN um short of the table's distances, for the moves of legalization.
# Registers in a capture channel (between two macros, one above and one below, each widened by its
# halo) are not held to the table, as the check has it.
#
# Every spare and its tie cells are named spare_<island>_<role><k>. Logic inputs go to the island's own
# ties, at most SPARE_TIE_FANOUT pins a tie, at levels that leave a NAND2 or NAND2B or NOR2B an inverter
# once one input is moved. Spare flops are clocked through the island's clock gate, whose enable is
# tied low; their RESET_B joins the reset of the nearest functional register of the island's domain and
# their SCE, with the gate's, the scan enable, before the reset, scan enable and clock trees are built,
# so that those trees count them. D and SCD are tied low, so Q stays 0 in every mode. The scan stitch
# skips spare_ cells. Ties and logic are dont_touch from here on, which keeps them out of the tie repair
# and the resizer; flops and gates become dont_touch once the clock tree is built (spare_protect.tcl).
#
# The version field's constant cells (u_version) are put side by side, a bit's tie-low beside its
# tie-high, and are dont_touch with their nets.
#
# The plan is made on the legalized placement; the islands are legalized with the stitched placement.
# Writes the spare map (island, clock, location, cells) and a report of the plan.

# Global placement leaves some cells over the macros; the plan is made on the legalized placement.
detailed_placement

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    return [expr {$value / double($::spare_dbu)}]
}

proc spare_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare islands: setting $name is not given"
    }
    return $::env($name)
}

# kind of a cell master, as the check counts it: logic, inverter (usable as one), inversion, buffer
proc spare_kinds {master} {
    if {![regexp {^sg13g2_([a-z0-9]+?)_\d+$} $master -> kind]} {
        error "spare islands: cell $master has no kind"
    }
    if {$kind eq "buf"} {
        return {buffer}
    }
    set kinds {logic}
    if {$kind in {inv nand2 nor2 nand2b nor2b}} {
        lappend kinds inverter
    }
    if {$kind in {inv nand2b nor2b}} {
        lappend kinds inversion
    }
    return $kinds
}

# level of a tied logic input: NAND2 inputs high, NAND2B's B and NOR2B's B_N high, all else low
proc spare_tie_level {master pin} {
    regexp {^sg13g2_([a-z0-9]+?)_\d+$} $master -> kind
    if {$kind eq "nand2" || ($kind eq "nand2b" && $pin eq "B") || ($kind eq "nor2b" && $pin eq "B_N")} {
        return high
    }
    return low
}

# inventory of a mix: {logic n inverter n inversion n buffer n}
proc spare_inventory {mix} {
    set counts [dict create logic 0 inverter 0 inversion 0 buffer 0]
    foreach {cell count} $mix {
        foreach kind [spare_kinds sg13g2_$cell] {
            dict incr counts $kind $count
        }
    }
    return $counts
}

# the specification's table
proc spare_read_targets {path} {
    set rows {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 9} {
            error "spare islands: $path:$number: unparsed line"
        }
        lassign $line name registers distance logic inverter inversion buffer flop clock
        lappend rows [dict create name $name registers $registers distance $distance logic $logic \
            inverter $inverter inversion $inversion buffer $buffer flop $flop clock $clock]
    }
    close $file
    if {![llength $rows]} {
        error "spare islands: $path holds no target"
    }
    return $rows
}

# the port that a clock pin's net traces back to, through buffers, inverters and clock gates
proc spare_clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[info exists ::spare_clock_of($net)]} {
            return $::spare_clock_of($net)
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
            continue
        }
        set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# the first cell behind a pin that is no buffer or inverter, or the port, as a name
proc spare_tree_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName]]} {
            return [$cell getName]/[[$driver getMTerm] getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true if an island may stand with its centre at x, y (dbu)
proc spare_free {x y} {
    set half $::spare_half
    lassign $::spare_core cx0 cy0 cx1 cy1
    if {$x - $half < $cx0 || $x + $half > $cx1 || $y - $half < $cy0 || $y + $half > $cy1} {
        return 0
    }
    foreach box $::spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
            return 0
        }
    }
    return 1
}

# the nearest point that may hold an island, on a 5 um grid, out to 400 um
proc spare_nearest_free {x y} {
    if {[spare_free $x $y]} {
        return [list $x $y]
    }
    set step [expr {5 * $::spare_dbu}]
    for {set ring 1} {$ring <= 80} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spare_free $px $py]} {
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $px $py]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "spare islands: no free point within 400 um of ([spare_um $x], [spare_um $y])"
}

# inventory of an island of a given mix and clock
proc spare_island_inventory {mix clock} {
    set counts [spare_inventory $::spare_mix($mix)]
    dict set counts flop_clk 0
    dict set counts flop_hclk 0
    dict set counts flop_$clock $::spare_flops
    return $counts
}

# counts within reach of each register of a row, from the islands
proc spare_coverage {row} {
    set reach [expr {([dict get $row distance] - $::spare_margin) * $::spare_dbu}]
    set result [dict create]
    foreach register [dict get $::spare_groups [dict get $row name]] {
        lassign $register name x y
        set counts [dict create logic 0 inverter 0 inversion 0 buffer 0 flop_clk 0 flop_hclk 0]
        foreach island $::spare_islands {
            lassign $island iname mix clock ix iy
            if {abs($ix - $x) + abs($iy - $y) <= $reach} {
                dict for {kind count} $::spare_inventory($mix,$clock) {
                    dict incr counts $kind $count
                }
            }
        }
        dict set result $name $counts
    }
    return $result
}

proc spare_lacks {row counts} {
    foreach kind {logic inverter inversion buffer} {
        if {[dict get $counts $kind] < [dict get $row $kind]} {
            return 1
        }
    }
    return [expr {[dict get $counts flop_[dict get $row clock]] < [dict get $row flop]}]
}

# registers of a row that lack its inventory, as {name x y}, by name
proc spare_lacking {row} {
    set coverage [spare_coverage $row]
    set lacking {}
    foreach register [dict get $::spare_groups [dict get $row name]] {
        if {[spare_lacks $row [dict get $coverage [lindex $register 0]]]} {
            lappend lacking $register
        }
    }
    return [lsort -index 0 $lacking]
}

proc spare_add_island {mix clock x y} {
    lassign [spare_nearest_free $x $y] x y
    set name [format "%s%02d" [expr {$clock eq "hclk" ? "h" : "s"}] $::spare_count($clock)]
    incr ::spare_count($clock)
    lappend ::spare_islands [list $name $mix $clock $x $y]
    return $name
}

# centre of the registers within a distance of one, in dbu
proc spare_centre_near {registers x y distance} {
    set sx 0
    set sy 0
    set n 0
    foreach register $registers {
        lassign $register name rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $distance} {
            incr sx $rx
            incr sy $ry
            incr n
        }
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# settings
set ::spare_window [expr {round([spare_setting SPARE_WINDOW] * $::spare_dbu)}]
set ::spare_half [expr {round([spare_setting SPARE_ISLAND_SIZE] * $::spare_dbu / 2)}]
set ::spare_margin [spare_setting SPARE_REACH_MARGIN]
set ::spare_flops [spare_setting SPARE_FLOPS]
set ::spare_mix(standard) [spare_setting SPARE_MIX_STANDARD]
set ::spare_mix(dense) [spare_setting SPARE_MIX_DENSE]
set ::spare_mix(hclk) [spare_setting SPARE_MIX_HCLK]
foreach mix {standard dense hclk} {
    foreach clock {clk hclk} {
        set ::spare_inventory($mix,$clock) [spare_island_inventory $mix $clock]
    }
}
set targets [spare_read_targets [spare_setting SPARE_TARGETS]]
set halo [expr {round([spare_setting MACRO_PLACE_HALO] * $::spare_dbu)}]
set clearance [expr {$halo + round([spare_setting SPARE_MACRO_CLEARANCE] * $::spare_dbu)}]
set channel_gap [expr {round([spare_setting SPARE_CHANNEL_GAP] * $::spare_dbu)}]
set core [$::spare_block getCoreArea]
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# macros, their keep-outs and the channels between them
set macros {}
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set ::spare_blocked {}
set channels {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend ::spare_blocked [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    foreach above $macros {
        lassign $above ax0 ay0 ax1 ay1
        set low [expr {max($x0, $ax0)}]
        set high [expr {min($x1, $ax1)}]
        if {$high > $low && $ay0 >= $y1 && $ay0 - $y1 <= $channel_gap} {
            lappend channels [list [expr {$low - $halo}] $y1 [expr {$high + $halo}] $ay0]
            lappend ::spare_blocked [list [expr {$low - $clearance}] $y1 [expr {$high + $clearance}] $ay0]
        }
    }
}

proc spare_in_channel {x y channels} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Release 3.0 narrows the channel's exemption to the registers that SPARE_EXEMPT names (the read
# capture); without it every register in a channel is apart.
proc spare_exempt {name} {
    if {![info exists ::env(SPARE_EXEMPT)] || $::env(SPARE_EXEMPT) eq ""} {
        return 1
    }
    foreach pattern $::env(SPARE_EXEMPT) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# functional registers, clock gates and placed logic by window
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($::spare_window)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($::spare_window)))}]
set registers {}
set gates {}
set channel_registers 0
array set window_sum {}
foreach inst [$::spare_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [spare_centre $inst] x y
    set column [expr {min(max(int(($x - [$core xMin]) / $::spare_window), 0), $columns - 1)}]
    set row [expr {min(max(int(($y - [$core yMin]) / $::spare_window), 0), $rows - 1)}]
    if {![spare_in_channel $x $y $channels]} {
        if {![info exists window_sum($column,$row)]} {
            set window_sum($column,$row) {0 0 0}
        }
        lassign $window_sum($column,$row) sx sy n
        set window_sum($column,$row) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set clock [spare_clock_port [$clock_pin getNet]]
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates [list $inst $clock $x $y]
    } elseif {[$inst findITerm D] ne "NULL"} {
        if {[spare_in_channel $x $y $channels] && [spare_exempt $name]} {
            incr channel_registers
            lappend registers [list $inst $name $clock $x $y 1]
        } else {
            lappend registers [list $inst $name $clock $x $y 0]
        }
    }
}

# reset roots: the core reset is the root of most core-clock clears
set roots [dict create]
# Registers without a reset have their clear tied inactive; a tie is no reset root.
foreach register $registers {
    lassign $register inst name clock
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set root [spare_tree_root $pin]
        set root_inst [$::spare_block findInst [lindex [split $root /] 0]]
        if {$root_inst ne "NULL" && [string match sg13g2_tie* [[$root_inst getMaster] getName]]} {
            continue
        }
        dict incr roots "$clock $root"
    }
}
set reset_root(clk) ""
set reset_root(hclk) ""
foreach clock {clk hclk} {
    set most 0
    dict for {key count} $roots {
        if {[lindex $key 0] eq $clock && $count > $most && [lindex $key 1] ne ""} {
            set most $count
            set reset_root($clock) [lindex $key 1]
        }
    }
    if {$reset_root($clock) eq ""} {
        error "spare islands: no reset root of the $clock registers"
    }
}

# the rows' register groups, channel registers left out
set ::spare_groups [dict create]
foreach target $targets {
    set group {}
    set pattern [dict get $target registers]
    foreach register $registers {
        lassign $register inst name clock x y in_channel
        if {$in_channel} {
            continue
        }
        if {$pattern eq "UNIT" || [string match $pattern $name] \
                || ([string match CLOCK:* $pattern] && $clock eq [string range $pattern 6 end])} {
            lappend group [list $name $x $y]
        }
    }
    if {![llength $group]} {
        error "spare islands: no register for the target [dict get $target name]"
    }
    dict set ::spare_groups [dict get $target name] $group
}

# 1 and 2: a standard island in each window that may hold one
set ::spare_islands {}
set ::spare_count(clk) 0
set ::spare_count(hclk) 0
set step [expr {$::spare_window / 10}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $::spare_window}]
        set y0 [expr {[$core yMin] + $row * $::spare_window}]
        set free 0
        for {set i 0} {$i < 10} {incr i} {
            for {set j 0} {$j < 10} {incr j} {
                incr free [spare_free [expr {$x0 + $i * $step + $step / 2}] [expr {$y0 + $j * $step + $step / 2}]]
            }
        }
        if {$free < 100 * [spare_setting SPARE_WINDOW_MIN_FREE] || ![info exists window_sum($column,$row)]} {
            continue
        }
        lassign $window_sum($column,$row) sx sy n
        spare_add_island standard clk [expr {$sx / $n}] [expr {$sy / $n}]
    }
}

# 2b: with SPARE_CHANNEL_ROW, a row of standard islands along the middle of each capture channel wide
# enough to hold one beside its capture rows, a window apart, for the registers there that are held
if {[info exists ::env(SPARE_CHANNEL_ROW)] && $::env(SPARE_CHANNEL_ROW)} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$y1 - $y0 < 2 * $clearance + 2 * $::spare_half} {
            continue
        }
        set count [expr {int(ceil(($x1 - $x0) / double($::spare_window)))}]
        for {set i 0} {$i < $count} {incr i} {
            set x [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / double($count))}]
            set name [format "s%02d" $::spare_count(clk)]
            incr ::spare_count(clk)
            lappend ::spare_islands [list $name standard clk $x [expr {($y0 + $y1) / 2}]]
        }
    }
}
set window_islands [llength $::spare_islands]

# 3: the hclk island
set sx 0
set sy 0
set n 0
foreach register $registers {
    lassign $register inst name clock x y
    if {$clock eq "hclk"} {
        incr sx $x
        incr sy $y
        incr n
    }
}
if {!$n} {
    error "spare islands: no hclk register"
}
spare_add_island hclk hclk [expr {$sx / $n}] [expr {$sy / $n}]

# 4 and 5: dense islands for the bus slave, then islands where a unit's register lacks its inventory
set limit [spare_setting SPARE_MAX_ADDED]
set added 0
set upgraded 0
set ordered {}
foreach target $targets {
    if {[dict get $target name] ne "unit"} {
        lappend ordered $target
    }
}
foreach target $targets {
    if {[dict get $target name] eq "unit"} {
        lappend ordered $target
    }
}
foreach target $ordered {
    set clock [dict get $target clock]
    if {$clock eq "hclk"} {
        set mix hclk
    } elseif {[dict get $target name] eq "unit"} {
        set mix standard
    } else {
        set mix dense
    }
    while {[llength [set lacking [spare_lacking $target]]]} {
        lassign [lindex $lacking 0] name x y
        set reach [expr {([dict get $target distance] - $::spare_margin) * $::spare_dbu}]
        set nearest ""
        if {$mix eq "dense"} {
            set best ""
            set index 0
            foreach island $::spare_islands {
                lassign $island iname imix iclock ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$imix eq "standard" && $distance <= $reach && ($best eq "" || $distance < $best)} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
        }
        if {$nearest ne ""} {
            lset ::spare_islands $nearest 1 dense
            incr upgraded
            continue
        }
        if {[incr added] > $limit} {
            error "spare islands: more than $limit islands added, and [llength $lacking] registers of\
                [dict get $target name] still lack their inventory, such as $name at\
                ([spare_um $x], [spare_um $y]) um, whose nearest free point is\
                ([join [lmap v [spare_nearest_free $x $y] {spare_um $v}] {, }]) um"
        }
        lassign [spare_centre_near $lacking $x $y [expr {100 * $::spare_dbu}]] cx cy
        spare_add_island $mix $clock $cx $cy
    }
}
foreach target $targets {
    if {[llength [set lacking [spare_lacking $target]]]} {
        error "spare islands: [llength $lacking] registers of [dict get $target name] lack their inventory,\
            such as [lindex $lacking 0 0]"
    }
}

# nearest functional pin of a kind in a domain, for the spare's tree connections
proc spare_nearest_net {candidates x y} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}
foreach clock {clk hclk} {
    set gate_clock($clock) {}
    set gate_enable($clock) {}
    set flop_reset($clock) {}
    set flop_enable($clock) {}
}
foreach gate $gates {
    lassign $gate inst clock x y
    if {$clock ni {clk hclk}} {
        continue
    }
    # only a gate on the clock's own tree, not one behind another gate
    if {[spare_tree_root [$inst findITerm CLK]] eq $clock} {
        lappend gate_clock($clock) [list [[$inst findITerm CLK] getNet] $x $y]
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [spare_tree_root [$inst findITerm SCE]] eq "scan_en"} {
        lappend gate_enable($clock) [list $net $x $y]
    }
}
foreach register $registers {
    lassign $register inst name clock x y
    if {$clock ni {clk hclk}} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [spare_tree_root $pin] eq $reset_root($clock)} {
        lappend flop_reset($clock) [list [$pin getNet] $x $y]
    }
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [spare_tree_root $pin] eq "scan_en"} {
        lappend flop_enable($clock) [list [$pin getNet] $x $y]
    }
}
foreach clock {clk hclk} {
    foreach list {gate_clock gate_enable flop_reset flop_enable} {
        if {![llength [set ${list}($clock)]]} {
            error "spare islands: no functional pin to join for $list in the $clock domain"
        }
    }
}

# the cells
set db [ord::get_db]
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare islands: no cell $name"
    }
    return $master
}
proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set map [open [report_file spare_map.tsv] w]
puts $map "island\tclock\tx_um\ty_um\tcells"
set flop_master [spare_master [spare_setting SPARE_FLOP]]
set gate_master [spare_master [spare_setting SPARE_CLOCK_GATE]]
set tie_fanout [spare_setting SPARE_TIE_FANOUT]
set total_cells 0
set total_area 0.0
foreach island $::spare_islands {
    lassign $island iname mix clock ix iy
    set cells {}
    set untouchable {}
    set tied(high) {}
    set tied(low) {}
    # logic and buffers, dont_touch from here on
    foreach {cell count} $::spare_mix($mix) {
        regexp {^([a-z0-9]+?)_\d+$} $cell -> role
        set master [spare_master sg13g2_$cell]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $::spare_block $master spare_${iname}_$role$k]
            lappend cells $inst
            lappend untouchable $inst
            foreach pin [spare_inputs $master] {
                lappend tied([spare_tie_level sg13g2_$cell $pin]) [$inst findITerm $pin]
            }
        }
    }
    # the clock gate and its flops
    set gate [odb::dbInst_create $::spare_block $gate_master spare_${iname}_cg0]
    lappend cells $gate
    set gclk [odb::dbNet_create $::spare_block spare_${iname}_gclk]
    [$gate findITerm GCLK] connect $gclk
    [$gate findITerm CLK] connect [spare_nearest_net $gate_clock($clock) $ix $iy]
    [$gate findITerm SCE] connect [spare_nearest_net $gate_enable($clock) $ix $iy]
    lappend tied(low) [$gate findITerm GATE]
    for {set k 0} {$k < $::spare_flops} {incr k} {
        set flop [odb::dbInst_create $::spare_block $flop_master spare_${iname}_ff$k]
        lappend cells $flop
        [$flop findITerm CLK] connect $gclk
        [$flop findITerm RESET_B] connect [spare_nearest_net $flop_reset($clock) $ix $iy]
        [$flop findITerm SCE] connect [spare_nearest_net $flop_enable($clock) $ix $iy]
        lappend tied(low) [$flop findITerm D] [$flop findITerm SCD]
    }
    # ties, at most tie_fanout pins each
    foreach level {high low} {
        set master [spare_master [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set output [expr {$level eq "high" ? "L_HI" : "L_LO"}]
        set k 0
        for {set first 0} {$first < [llength $tied($level)]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $::spare_block $master spare_${iname}_tie$level$k]
            lappend cells $tie
            set net [odb::dbNet_create $::spare_block spare_${iname}_tie${level}${k}_net]
            [$tie findITerm $output] connect $net
            foreach pin [lrange $tied($level) $first [expr {$first + $tie_fanout - 1}]] {
                $pin connect $net
            }
            lappend untouchable $tie $net
            incr k
        }
    }
    # logic, buffers, ties and tie nets dont_touch once joined
    foreach object $untouchable {
        $object setDoNotTouch 1
    }
    # placed as a block of rows around the centre; legalization follows in the scan stitch stage
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row_height [[lindex $cells 0] getMaster]
    set row_height [$row_height getHeight]
    # a square block of which the island takes two sites in three, so that legalization mixes it
    # with the logic around it and its cells stay close to the centre
    set block_rows [expr {max(1, int(round(sqrt(1.5 * $width * $row_height) / $row_height)))}]
    set row_width [expr {$width / $block_rows + 1}]
    set spread [expr {3 * $row_width / 2}]
    set x [expr {$ix - $spread / 2}]
    set y [expr {$iy - $block_rows * $row_height / 2}]
    set used 0
    set names {}
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$used + $cell_width > $row_width} {
            set used 0
            incr y $row_height
        }
        $inst setLocation [expr {$x + 3 * $used / 2}] $y
        $inst setPlacementStatus PLACED
        incr used $cell_width
        lappend names [$inst getName]:[[$inst getMaster] getName]
        set total_area [expr {$total_area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
    }
    incr total_cells [llength $cells]
    puts $map [format "%s\t%s\t%.2f\t%.2f\t%s" $iname $clock [spare_um $ix] [spare_um $iy] [join $names " "]]
}
close $map

# the version field: each bit's tie-low beside its tie-high, both dont_touch with their nets
set version_cells 0
foreach inst [$::spare_block getInsts] {
    set name [$inst getName]
    if {[string match *u_version*u_high $name]} {
        set low [$::spare_block findInst [string range $name 0 end-4]low]
        if {$low eq "NULL"} {
            error "spare islands: $name has no tie-low beside it"
        }
        lassign [$inst getLocation] x y
        $low setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $low setPlacementStatus PLACED
        foreach cell [list $inst $low] {
            $cell setDoNotTouch 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            incr version_cells
        }
    }
}
if {$version_cells != 16} {
    error "spare islands: the version field has $version_cells constant cells, not 16"
}

# report
set report [open [report_file spare_islands.rpt] w]
set kinds [dict create standard 0 dense 0 hclk 0]
foreach island $::spare_islands {
    dict incr kinds [lindex $island 1]
}
puts $report "windows of [spare_setting SPARE_WINDOW] um: $window_islands islands; $added added where a register\
    lacked its inventory; $upgraded upgraded to the dense mix"
puts $report "islands: [llength $::spare_islands] ([dict get $kinds standard] standard, [dict get $kinds dense] dense,\
    [dict get $kinds hclk] on hclk), $total_cells cells, [format %.0f $total_area] um2"
puts $report "reset roots joined: clk $reset_root(clk), hclk $reset_root(hclk)"
puts $report "registers in capture channels, not held to the table: $channel_registers"
foreach target $targets {
    set coverage [spare_coverage $target]
    set worst ""
    dict for {name counts} $coverage {
        set logic [dict get $counts logic]
        if {$worst eq "" || $logic < [lindex $worst 1]} {
            set worst [list $name $logic $counts]
        }
    }
    puts $report "[dict get $target name]: [dict size $coverage] registers meet the row at\
        [expr {[dict get $target distance] - $::spare_margin}] um; fewest logic gates [lindex $worst 1] at [lindex $worst 0]"
}
puts $report "version field: $version_cells constant cells, side by side by bit"
close $report
puts "spare islands: [llength $::spare_islands] islands, $total_cells cells, [format %.0f $total_area] um2"
