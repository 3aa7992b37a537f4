# ECO 1 (release 1.1) on the routed database of release 1.0

source $::env(FLOW_DIR)/common.tcl

set stage_start [clock seconds]
set step_start $stage_start
proc step_time {name} {
    set now [clock seconds]
    lappend ::step_times [list $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FILES_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set_corner_rc
set ::clock_tree_built 1
read_constraints
set_routing_adjustments
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_time load

# timing before, on extracted wires
read_corner_parasitics $::env(RESULTS_DIR)/eco1_before.spef
report_timing_by_corner eco1_before
step_time timing_before

# Pins of each signal net with the places of their cells, to find the nets that the ECO touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set before [net_pins]
set kept_status [dict create]
set kept_masters [dict create]
foreach inst [$block getInsts] {
    dict set kept_status [$inst getName] [$inst getPlacementStatus]
    dict set kept_masters [$inst getName] [[$inst getMaster] getName]
}

# the plan
set plan_cells {}
set plan_flops {}
set plan_rewires {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        cell {
            lappend plan_cells [lrange $line 1 end]
        }
        flop {
            # Registers take the released ones' form of name, brackets escaped, or the parasitics
            # written for them do not find them again.
            set entry [lrange $line 1 end]
            lset entry 0 [string map {[ {\[} ] {\]}} [lindex $entry 0]]
            lappend plan_flops $entry
        }
        rewire {
            lappend plan_rewires [lrange $line 1 end]
        }
        changed - added {
        }
        default {
            error "eco: unparsed plan line: $line"
        }
    }
}
close $file
puts "eco plan: [llength $plan_cells] gates, [llength $plan_flops] registers, [llength $plan_rewires] pins to rewire"

# where things are
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_center {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $::new_cells [$inst getName]]} {
            continue
        }
        lappend points [center $inst]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The nets of one signal: a net and the outputs of the buffers it drives, and so on.
proc buffer_tree {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

# The net of a signal nearest to a point that has room for one more load under the fanout limit
# of 8, which binds every net in the kit's Liberty.
proc nearest_with_room {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= 8} {
            continue
        }
        foreach place [net_center $net] {
            set d [distance $place $point]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# existing nets of the plan
proc plan_net {reference} {
    lassign $reference kind name
    set block [ord::get_db_block]
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: the plan names net $name, which the database does not hold"
            }
            return $net
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
}

# new gates and registers
set new_cells [dict create]
set master_of [dict create]
foreach entry $plan_cells {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    dict set new_cells $name [odb::dbInst_create $block $master $name]
    dict set master_of $name $pins
}
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
foreach entry $plan_flops {
    lassign $entry name master_name pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: register $name exists already"
    }
    dict set new_cells $name [odb::dbInst_create $block $scan_master $name]
    dict set master_of $name $pins
}

# Existing nets are joined at the root for now; the nearest copy with room is chosen once the new
# cells have a place.
set joins {}
dict for {name pins} $master_of {
    set inst [dict get $new_cells $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        set net [plan_net $reference]
        $iterm connect $net
        if {[lindex $reference 0] eq "net"} {
            lappend joins [list $inst $pin $net]
        }
    }
}

# changed ends
set rewired {}
set unloaded {}
foreach entry $plan_rewires {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the plan rewires $name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend unloaded $old_net
    }
    $iterm disconnect
    set net [plan_net $reference]
    $iterm connect $net
    if {[lindex $reference 0] eq "net"} {
        lappend joins [list $inst $pin $net]
    }
    lappend rewired "$name/$pin"
}
step_time edit

# The kept cells that a new cell's pin meets: the driver of a net that it reads, the loads of a net
# that it drives.
proc kept_ends {iterm} {
    set net [$iterm getNet]
    set points {}
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return $points
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $::new_cells [$inst getName]]} {
            continue
        }
        if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend points [center $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# first places: each new cell at the middle of the kept cells it meets and of the new cells placed
# so far, four times over so that cells that meet only new cells follow
set places [dict create]
for {set round 0} {$round < 4} {incr round} {
    dict for {name inst} $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach point [kept_ends $iterm] {
                lappend points $point
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $places $other_name]} {
                    lappend points [dict get $places $other_name]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            dict set places $name [list $x $y]
        }
    }
}

# Nets of a signal that already feed pins of the same name, such as the leaves of a reset or scan
# enable tree, whose delay was balanced and repaired with the tree; all of them if there are none.
proc like_loads {nets pin} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
                lappend found $net
                break
            }
        }
    }
    return [expr {[llength $found] ? $found : $nets}]
}

# A new load far from a kept net's driver is fed by a buffer beside that driver, so that the kept
# net's own wire and delay barely change; loads of one net share its buffer. A net left with no kept
# load needs none.
set taps [dict create]
set tap_master [[ord::get_db] findMaster $::env(ECO_TAP_BUFFER)]
proc tap {iterm point reach} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [center [$other getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set kept_loads 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $::new_cells [[$other getInst] getName]]} {
            incr kept_loads
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$driver eq "" || [distance $driver $point] <= $reach * $dbu || ($reach > 0 && !$kept_loads)} {
        return
    }
    if {![dict exists $::taps [$net getName]]} {
        set name eco1_tap_[dict size $::taps]
        set buffer [odb::dbInst_create [ord::get_db_block] $::tap_master $name]
        set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        dict set ::new_cells $name $buffer
        dict set ::places $name $driver
        dict set ::taps [$net getName] $output
    }
    $iterm disconnect
    $iterm connect [dict get $::taps [$net getName]]
}

# An input port's own net feeds only its port buffer.
proc behind_port_buffers {nets} {
    set inner [lmap net $nets {
        if {[llength [$net getBTerms]]} continue
        set net
    }]
    return [expr {[llength $inner] ? $inner : $nets}]
}

# each join to the nearest net of its signal that has room
foreach join $joins {
    lassign $join inst pin root
    set name [$inst getName]
    set point [expr {[dict exists $places $name] ? [dict get $places $name] : [center $inst]}]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    set net [nearest_with_room [like_loads [behind_port_buffers [buffer_tree $root]] $pin] $point]
    if {$net eq ""} {
        set net $root
    }
    $iterm connect $net
    tap $iterm $point $::env(ECO_TAP_DISTANCE)
}

# clock: the nearest leaf net of the ungated clk tree with fewer than 8 sinks
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

proc has_register_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set clock_leaves [lmap net [clock_tree_nets $::env(SCAN_CORE_CLOCK)] {
    if {![has_register_sinks $net]} continue
    set net
}]
set new_flops [lmap entry $plan_flops {lindex $entry 0}]
foreach name $new_flops {
    set inst [dict get $new_cells $name]
    set net [nearest_with_room $clock_leaves [dict get $places $name]]
    if {$net eq ""} {
        error "eco: no leaf net of the $::env(SCAN_CORE_CLOCK) tree has room for $name"
    }
    [$inst findITerm CLK] connect $net
}

# Scan enable comes from the nearest leaf net of its buffer tree, through one buffer of the new
# registers' own, on whose net hold can be repaired.
set enable_root [[$block findBTerm scan_en] getNet]
set points [lmap name $new_flops {dict get $places $name}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
set net [nearest_with_room [like_loads [buffer_tree $enable_root] SCE] $middle]
if {$net eq ""} {
    error "eco: no net of the scan enable tree has room"
}
foreach name $new_flops {
    [[dict get $new_cells $name] findITerm SCE] connect $net
}
tap [[dict get $new_cells [lindex $new_flops 0]] findITerm SCE] $middle 0
foreach name [lrange $new_flops 1 end] {
    set iterm [[dict get $new_cells $name] findITerm SCE]
    $iterm disconnect
    $iterm connect [dict get $taps [$net getName]]
}

# Scan chains as stitched, found backwards from each scan input pin: through buffers and the inverter
# pairs that repair leaves, to the register or scan input port that drives it.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            return [list flop [$inst getName]]
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# the pin that takes each register's or port's scan data: a register's SCD, or a scan output buffer
set successor [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" || [string match scan_out_buffer_* [$inst getName]]} {
        set iterm [expr {[string match scan_out_buffer_* [$inst getName]] ? [$inst findITerm A] : [$inst findITerm SCD]}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $new_cells [$inst getName]]} {
            continue
        }
        set source [scan_source $net]
        if {$source ne ""} {
            dict set successor [lindex $source 1] $iterm
        }
    }
}
set chains [dict create]
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
    set flops {}
    set key scan_in\[$chain\]
    while {[dict exists $successor $key]} {
        set inst [[dict get $successor $key] getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            break
        }
        lappend flops $inst
        set key [$inst getName]
    }
    dict set chains $chain $flops
}

# Each new register joins a different chain after its nearest neighbour there, so the chains stay
# within one flop of each other.
set used_chains {}
set stitches {}
foreach name $new_flops {
    set inst [dict get $new_cells $name]
    set point [dict get $places $name]
    set best ""
    dict for {chain flops} $chains {
        if {$chain in $used_chains} {
            continue
        }
        foreach flop $flops {
            set d [distance [center $flop] $point]
            if {$best eq "" || $d < $best_distance} {
                set best $flop
                set best_distance $d
                set best_chain $chain
            }
        }
    }
    lappend used_chains $best_chain
    set next [dict get $successor [$best getName]]
    set carried [$next getNet]
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $carried
    lappend stitches [list $name $best_chain [$best getName]]
}
step_time stitch

# Dead gates are swept, repeatedly, so that a gate feeding only removed gates goes too. Registers,
# macros, clock-tree cells, clock gates, diodes, decaps and fill stay, and a tie cell stays while
# anything reads it.
proc sweepable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
        return 0
    }
    if {[string match sg13g2_antenna* $name] || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]} {
        return 0
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [load_count $net])} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates [dict create]
foreach net $unloaded {
    foreach iterm [$net getITerms] {
        dict set candidates [[$iterm getInst] getName] 1
    }
}
while {1} {
    set dead {}
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![dict exists $new_cells $name] && [sweepable $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    set candidates [dict create]
    foreach inst $dead {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach iterm [$net getITerms] {
                dict set candidates [[$iterm getInst] getName] 1
            }
        }
    }
}
puts "eco: [llength $removed] dead cells swept"
step_time sweep

# placement
# Every kept cell is locked, so that only the new cells move into free sites; fill comes out first
# and goes back after.
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}

# Decaps give way where the new cells find no room: those nearest the change come out first.
set decaps_removed {}
set decap_pf 0.0
set decap_caps [dict create {*}$::env(DECAP_CELLS)]
for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_placement} message]} {
        break
    }
    puts "eco: detailed placement failed ($message); decaps near the change come out"
    set targets [dict values $places]
    set decaps {}
    foreach inst [$block getInsts] {
        if {![string match DECAP_* [$inst getName]]} {
            continue
        }
        set nearest [tcl::mathfunc::min {*}[lmap point $targets {distance [center $inst] $point}]]
        lappend decaps [list $nearest $inst]
    }
    foreach pair [lrange [lsort -integer -index 0 $decaps] 0 [expr {8 * [dict size $new_cells]}]] {
        set inst [lindex $pair 1]
        set master [[$inst getMaster] getName]
        lappend decaps_removed [list [$inst getName] $master]
        set decap_pf [expr {$decap_pf + [dict get $decap_caps $master]}]
        odb::dbInst_destroy $inst
    }
}

# A new cell that drives a long net takes the strongest drive of its kind: the repair below, on
# placement estimates, left some long crossings to the fabric slow on extracted wires.
set strong_span [expr {$::env(ECO_STRONG_SPAN) * $dbu}]
set upsized {}
dict for {name inst} $new_cells {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $strong_span} {
        continue
    }
    set master [$inst getMaster]
    regexp {^(.*)_(\d+)$} [$master getName] -> kind drive
    foreach stronger {8 4 2} {
        set candidate [[ord::get_db] findMaster ${kind}_$stronger]
        if {$candidate ne "NULL" && $stronger > $drive} {
            $inst swapMaster $candidate
            lappend upsized "$name [$master getName] ${kind}_$stronger"
            break
        }
    }
}
puts "eco: [llength $upsized] new cells drive long nets and were upsized"

# Repair on the new cells and nets only: every kept cell and net is left alone.
estimate_parasitics -placement
set new_nets {}
foreach net [$block getNets] {
    set kept 1
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            set kept 0
        }
    }
    if {!$kept && ![dict exists $before [$net getName]]} {
        lappend new_nets [$net getName]
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $new_cells]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $new_nets]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
    if {![dict exists $kept_status [$inst getName]]} {
        dict set new_cells [$inst getName] $inst
    }
}
detailed_placement
check_placement -verbose -report_file_name [report_file eco1_placement_faults.rpt]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $kept_status $name]
    }
}
step_time place

# Wires of the nets whose pins changed or moved are taken out and routed anew; the rest stay.
set touched {}
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
step_time global_route

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [report_file eco1_drc.rpt]
step_time detailed_route
set antennas [check_antennas -report_file [report_file eco1_antennas.rpt]]
for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [report_file eco1_drc.rpt]
    set antennas [check_antennas -report_file [report_file eco1_antennas.rpt]]
}
global_connect
check_supply_pins
step_time antennas

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage eco1
save_def eco1
write_verilog $::env(RESULTS_DIR)/eco1.v
step_time save

# reports
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $kept_masters $name]} {
        if {![string match FILLER* $name]} {
            lappend added [list $name $master]
        }
    } elseif {[dict get $kept_masters $name] ne $master && ![string match FILLER* $name]} {
        lappend resized [list $name [dict get $kept_masters $name] $master]
    }
}
set report [open [report_file eco1.rpt] w]
puts $report "cells added: [llength $added]"
foreach entry [lsort -index 0 $added] {
    lassign $entry name master
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-40s %-22s at %9.3f %9.3f" $name $master [microns $x] [microns $y]]
}
puts $report "cells removed: [expr {[llength $removed] + [llength $decaps_removed]}]"
foreach entry [lsort -index 0 [concat $removed $decaps_removed]] {
    puts $report "  [lindex $entry 0] [lindex $entry 1]"
}
puts $report "cells resized: [llength $resized]"
foreach entry $resized {
    puts $report "  $entry"
}
puts $report [format "decap capacitance removed: %.4f pF in %d cells" $decap_pf [llength $decaps_removed]]
puts $report "pins rewired: [llength $rewired]"
set over {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [load_count $net] > 8} {
        lappend over "$name [load_count $net]"
    }
}
puts $report "touched nets over the fanout limit of 8: [llength $over]"
foreach entry $over {
    puts $report "  $entry"
}
foreach entry $stitches {
    lassign $entry name chain neighbour
    puts $report "scan: $name joins chain $chain after $neighbour"
}
dict for {chain flops} $chains {
    set count [llength $flops]
    foreach entry $stitches {
        if {[lindex $entry 1] == $chain} {
            incr count
        }
    }
    puts $report "scan chain $chain: $count flops"
}
puts $report "nets rerouted: [llength $touched]"
foreach name [lsort $touched] {
    puts $report "  $name"
}
puts $report "antenna violations left: $antennas"
close $report

# Names as the frozen check prints them: each removed cell, and each new register for the clock tree.
set except [open [report_file eco1_frozen_except.txt] w]
foreach entry [lsort -index 0 [concat $removed $decaps_removed]] {
    puts $except [lindex $entry 0]
}
foreach name $new_flops {
    puts $except $name
}
close $except

# timing after, on extracted wires
read_corner_parasitics $::env(RESULTS_DIR)/eco1.spef
report_timing_by_corner eco1
write_endpoint_slacks eco1
report_route eco1
step_time timing_after

set times [open [report_file eco1_steps.rpt] w]
foreach entry $::step_times {
    puts $times [format "%-16s %5d s" {*}$entry]
}
puts $times [format "%-16s %5d s" total [expr {[clock seconds] - $stage_start}]]
close $times
