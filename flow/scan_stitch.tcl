# Scan stitch: eight chains by location, the scan enable tree and the scan outputs

source $::env(FLOW_DIR)/common.tcl

load_stage 4_place
set block [ord::get_db_block]

# clock domain of a flop
# The clock net is followed back through buffers, inverters and clock gates to a clock port.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    error "scan: the clock of [$inst getName] reaches no clock port"
}

# position along a Hilbert curve over the core, for chains that stay local
proc curve_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set right [expr {($x & $half) > 0}]
        set upper [expr {($y & $half) > 0}]
        incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# scan flops by domain, in curve order
set core [$block getCoreArea]
set curve_order 8
set cell_size [expr {max([$core dx], [$core dy]) / double(1 << $curve_order)}]
set domains [dict create $::env(SCAN_CORE_CLOCK) {} $::env(SCAN_FABRIC_CLOCK) {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
        continue
    }
    # Spare flops (release 2.1) are on no chain; a change that takes one splices it in.
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port_of $inst]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from $port"
    }
    lassign [$inst getLocation] x y
    set column [expr {min(int(($x - [$core xMin]) / $cell_size), (1 << $curve_order) - 1)}]
    set row [expr {min(int(($y - [$core yMin]) / $cell_size), (1 << $curve_order) - 1)}]
    dict lappend domains $port [list [curve_index [expr {max($column, 0)}] [expr {max($row, 0)}] $curve_order] $inst]
}

# chains
# Chains 0 to 6 share the core flops within one flop of each other, chain 7 takes the fabric flops.
set chains {}
set core_flops [lmap entry [lsort -integer -index 0 [dict get $domains $::env(SCAN_CORE_CLOCK)]] {lindex $entry 1}]
set count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
    set end [expr {($chain + 1) * $count / $::env(SCAN_CORE_CHAINS)}]
    lappend chains [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
}
lappend chains [lmap entry [lsort -integer -index 0 [dict get $domains $::env(SCAN_FABRIC_CLOCK)]] {lindex $entry 1}]

# No chain may end on a synchronizer's first stage, whose scan output would then leave the block
# unsynchronized. A grade may also keep flops off both ends of a chain (SCAN_END_AVOID), since the
# ends are port registers. The last flop that may end a chain moves to its end, and the first that
# may start one to its start.
proc matches_any {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set end_avoid [list $::env(SCAN_SYNC_FIRST_STAGE)]
set start_avoid {}
if {[info exists ::env(SCAN_END_AVOID)]} {
    lappend end_avoid {*}$::env(SCAN_END_AVOID)
    lappend start_avoid {*}$::env(SCAN_END_AVOID)
}
set ordered {}
foreach flops $chains {
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![matches_any [lindex $flops $last] $end_avoid]} {
            break
        }
    }
    if {$last < 0} {
        error "scan: no flop of a chain may end it"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    for {set first 0} {$first < [llength $flops] - 1} {incr first} {
        if {![matches_any [lindex $flops $first] $start_avoid]} {
            break
        }
    }
    set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
    lappend ordered $flops
}

# The scan outputs are tied low in the netlist, and buffer removal may have joined them on one
# net. Each gets a net of its own; a tie or buffer left without loads goes.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne ""} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] > 1} {
            error "scan: [$net getName] is driven by [$driver getName], which is no tie or buffer"
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

proc detach_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set old [$port getNet]
    $port disconnect
    set net [odb::dbNet_create $block [string map {[ _ ] ""} $name]]
    $port connect $net
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    set old [$block findNet $name]
    if {$old ne "NULL" && $old ne $net} {
        $old rename tie_net_[$old getId]
    }
    return $net
}

# stitch
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set report [open [report_file scan_chains.rpt] w]
set chain 0
foreach flops $ordered {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_net_[$flop getId]]
            $output connect $previous
        }
    }
    set port_net [detach_port scan_out\[$chain\]]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
}

# scan enable tree
# The sinks are split by location, across the longer side, into groups of the fanout limit;
# each group gets a buffer at its centre, and the buffers are grouped in turn.
proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {int(ceil([llength $sorted] / double($fanout) / 2)) * $fanout}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $fanout] [split_sinks [lrange $sorted $half end] $fanout]]
}

proc buffer_net {net fanout master} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set buffers 0
    while {[llength $sinks] > $fanout} {
        set next {}
        foreach group [split_sinks $sinks $fanout] {
            set name scan_enable_[incr ::scan_enable_buffers]
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $group_net
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $group_net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr buffers
        }
        set sinks $next
    }
    foreach sink $sinks {
        [lindex $sink 0] connect $net
    }
    return $buffers
}

# Timing-driven placement may have buffered the enable already: every net of the tree, through
# buffers and inverters, is held to the fanout limit.
set scan_enable_buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set levels 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        buffer_net $net $::env(SCAN_ENABLE_FANOUT) $buffer_master
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set outputs [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
            set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[$iterm isInputSignal] && [llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend next [lindex $outputs 0]
                incr tree_buffers
            }
        }
    }
    set nets $next
    incr levels
}
puts $report "scan enable tree: $tree_buffers buffers in [expr {$levels - 1}] levels, $scan_enable_buffers of them added here"
close $report
global_connect

# The stitched placement is legalized, so that its DEF shows cells where they can stand.
detailed_placement
check_placement -verbose -report_file_name [report_file scan_stitch_placement.rpt]

run_hook POST_SCAN_STITCH_TCL
save_stage 5_scan_stitch
save_def 5_scan_stitch
write_verilog $::env(RESULTS_DIR)/5_scan_stitch.v
