# Synthesis of the partition at the slow corner, run by tools/synth.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, the macros' last since the first sets the units
foreach library [concat $::env(SYNTH_CELL_LIB) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $library
}
read_lef $::env(SYNTH_LEFS)

# Scan flops, delay cells, latches and three-state cells are left to layout.
# Flops with an inverted output are barred too, because the scan swap puts
# sg13g2_sdfrbpq_1, which has only Q, in place of every flop.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1}

# Sign-off's RTL check pairs registers by name, so none may be joined,
# dropped for being constant, or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# An always-enabled clock gate would be removed without this. The gates are
# found by the output pin of sg13g2_slgcp_1.
set gate_outputs [get_pins -quiet -hierarchical */GCLK]
if {[llength $gate_outputs]} {
    set_dont_touch [get_cells -of_objects $gate_outputs]
}

# Constant cells that the RTL instantiates (release 2.1's version field) are
# kept in the same way, one pair per bit; ties that synthesis makes come later.
set tie_outputs [concat [get_pins -quiet -hierarchical */L_HI] [get_pins -quiet -hierarchical */L_LO]]
if {[llength $tie_outputs]} {
    set_dont_touch [get_cells -of_objects $tie_outputs]
}

# The flow's constraints leave the test inputs free.
set leave_test_ports_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# timing
report_results
report_checks -path_count 10 -format end
report_checks -path_count 10

# cell counts
set all_cells 0
set buffers 0
set ties 0
set macros 0
set flops {}
set gates {}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr all_cells
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
        incr ties
    } elseif {[string match sg13g2_*df* $master]} {
        lappend flops $cell
    } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}

# Flops behind a gate are those whose clock net, through buffers, starts at a
# gate's output.
proc clock_sinks {net} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        if {[get_property $cell is_buffer]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend sinks {*}[clock_sinks [get_nets -of_objects $output]]
        } else {
            lappend sinks $cell
        }
    }
    return $sinks
}
set gated 0
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach sink [clock_sinks [get_nets -of_objects $output]] {
        if {[string match sg13g2_*df* [get_property $sink ref_name]]} {
            incr gated
        }
    }
}

set counts [open $out/cell_counts.txt w]
puts $counts "logic_cells [expr {$all_cells - $buffers - $ties}]"
puts $counts "all_cells $all_cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "flops [llength $flops]"
puts $counts "clock_gates [llength $gates]"
puts $counts "gated_flops $gated"
puts $counts [format "gated_flop_share %.3f" [expr {[llength $flops] ? double($gated) / [llength $flops] : 0.0}]]
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts
