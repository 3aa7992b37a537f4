# Scan swap: every flop becomes a mux-D scan flop, before the power grid

source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap
# The scan flop has other pins than the flop, so each flop is taken out and a scan flop of
# the same name put in its place, with the same nets. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set scan_master [scan_master_of $inst]
    if {$scan_master eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# flops left without a reset get it tied inactive
set tie_high ""
foreach inst [instances_of [list $::env(SCAN_FLOP) $::env(SCAN_FLOP_QN)]] {
    set reset [$inst findITerm RESET_B]
    if {[$reset getNet] ne "NULL"} {
        continue
    }
    if {$tie_high eq ""} {
        set tie_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_reset_tie]
        set tie_high [odb::dbNet_create $block scan_reset_tie_high]
        [$tie_cell findITerm L_HI] connect $tie_high
    }
    $reset connect $tie_high
}

set report [open [report_file scan_swap.rpt] w]
puts $report "flops swapped for scan flops: $swapped"
puts $report "scan flops: [llength [instances_of [list $::env(SCAN_FLOP) $::env(SCAN_FLOP_QN)]]]"
close $report
puts "scan swap: $swapped flops"

save_stage 2_scan_swap
save_def 2_scan_swap
