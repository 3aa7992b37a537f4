# Core reset tree, rebuilt by location at the end of the scan stitch stage
#
# Timing-driven placement buffers the core reset for its slack one move at a time, and in the 133 MHz
# grade it left a chain up to 57 buffers deep (run p19). In scan shift the tester's rst_n reaches
# every core flop's clear through that chain and must do so within one functional period, which the
# flow does not time, since it holds test_mode low. The chain is taken out and the net gets a tree of
# RESET_TREE_FANOUT loads a net, built by location like the scan enable's. The procedure split_sinks
# is the scan stitch stage's.

set block [ord::get_db_block]
set reset_buffer [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]
if {$reset_buffer eq "NULL"} {
    error "reset tree: no cell $::env(RESET_TREE_BUFFER)"
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

# the first cell behind a clear pin that is no buffer or inverter, as instance/pin
proc reset_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return [$cell getName]/[[$driver getMTerm] getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    error "reset tree: no driver within 1000 cells of [[$iterm getInst] getName]"
}

# every clear pin, by the root that drives it
set clears [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set root [reset_root $iterm]
    if {$root ne ""} {
        dict lappend clears $root $iterm
    }
}

# The core reset is the root with by far the most clears.
set core_root ""
dict for {root pins} $clears {
    if {[llength $pins] >= $::env(RESET_TREE_MIN_LOADS)} {
        if {$core_root ne ""} {
            error "reset tree: two roots drive $::env(RESET_TREE_MIN_LOADS) clears or more, $core_root and $root"
        }
        set core_root $root
    }
}
if {$core_root eq ""} {
    error "reset tree: no root drives $::env(RESET_TREE_MIN_LOADS) clears"
}
lassign [split $core_root /] root_name root_pin
set root_net [[[$block findInst $root_name] findITerm $root_pin] getNet]

# the present repeaters and every load behind them, with the number of inversions on the way
set repeaters {}
set loads {}
set front [list [list $root_net 0]]
set depth 0
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[is_repeater $cell]} {
                lappend repeaters $cell
                set output [lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
                lappend next [list [$output getNet] [expr {$inversions + [is_inverter $cell]}]]
            } else {
                lappend loads [list $iterm $inversions]
            }
        }
    }
    set front $next
    if {[llength $front]} {
        incr depth
    }
}
# A load that sees the reset inverted, such as the fabric's synchronizer of the core reset level,
# gets an inverter of its own beside it; the tree serves the others.
set inverted {}
set direct {}
foreach load $loads {
    lassign $load iterm inversions
    if {$inversions % 2} {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
            error "reset tree: the clear of [[$iterm getInst] getName] sees the reset inverted"
        }
        lappend inverted $iterm
    } else {
        lappend direct $load
    }
}
set clear_count [llength [dict get $clears $core_root]]
set inverter_master [[ord::get_db] findMaster $::env(RESET_TREE_INVERTER)]

# take the repeaters out
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root_net
}
foreach cell $repeaters {
    set output [lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set net [$output getNet]
    odb::dbInst_destroy $cell
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set inverters 0
foreach iterm $inverted {
    set name reset_tree_inverter_[incr inverters]
    set inverter [odb::dbInst_create $block $inverter_master $name]
    set inverted_net [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $inverted_net
    $iterm disconnect
    $iterm connect $inverted_net
    lassign [[$iterm getInst] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
}

# the tree, level by level from the loads up
# A net takes its buffer's name with _net: a netlist may not give a wire and a cell one name.
set sinks {}
foreach load $direct {
    set iterm [lindex $load 0]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
}
set count 0
set levels 0
while {[llength $sinks] > $::env(RESET_TREE_FANOUT)} {
    set next {}
    foreach group [split_sinks $sinks $::env(RESET_TREE_FANOUT)] {
        set name reset_tree_[incr count]
        set buffer [odb::dbInst_create $block $reset_buffer $name]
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
    }
    set sinks $next
    incr levels
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $root_net
}
global_connect
detailed_placement
check_placement -verbose -report_file_name [report_file reset_tree_placement.rpt]

set report [open [report_file reset_tree.rpt] w]
puts $report "core reset: $core_root drives $clear_count clears and [expr {[llength $loads] - $clear_count}] other loads"
puts $report "before: [llength $repeaters] buffers and inverters, up to $depth deep"
puts $report "after: $count $::env(RESET_TREE_BUFFER) in $levels levels, at most $::env(RESET_TREE_FANOUT) loads a net,\
    and $inverters $::env(RESET_TREE_INVERTER) for the loads that take the reset inverted"
dict for {root pins} $clears {
    if {$root ne $core_root} {
        puts $report "left as it is: $root drives [llength $pins] clears"
    }
}
close $report
