# Floorplan: outline from the netlist, macro block, keep-outs, pins and tracks

source $::env(FLOW_DIR)/common.tcl

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Buffers of synthesis are taken out before the area is counted; placement and repair buffer the placed nets anew.
remove_buffers

# cell and macro area
# Every flop is counted at the area of the scan flop that replaces it in the next stage.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set scan_master [scan_master_of $inst]
    if {$scan_master ne ""} {
        set scan_cell [[ord::get_db] findMaster $scan_master]
        set area [expr {[microns [$scan_cell getWidth]] * [microns [$scan_cell getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# core and die
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {$macro_area + $cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_target / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]

# Once the outline is frozen, CORE_SIZE holds it and the netlist no longer moves it.
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}
set core_x [expr {round($::env(CORE_MARGIN_X) / $site_width) * $site_width}]
set core_y [expr {round($::env(CORE_MARGIN_Y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up, so that every row holds nine tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro block
# Rows from the south edge: data banks 0 and 2 facing north, the channel, data banks 1 and 3 facing south,
# then the coefficient banks facing north. Column 0 is west.
set macro_rows {
    {RM_IHPSG13_1P_512x32_c2_bm_bist {0 2} MX}
    {RM_IHPSG13_1P_512x32_c2_bm_bist {1 3} R0}
    {RM_IHPSG13_1P_256x32_c2_bm_bist {0 1} MX}
}
set row_gaps [list $::env(MACRO_CHANNEL) $::env(MACRO_ROW_GAP) 0]
set macro_width [microns [[[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist] getWidth]]
set block_width [expr {2 * $macro_width + $::env(MACRO_COLUMN_GAP)}]
set block_x [expr {$core_x + round(($core_width - $block_width) / 2 / $site_width) * $site_width}]
set row_y $core_y
set placed {}
foreach row $macro_rows row_gap $row_gaps {
    lassign $row cell banks orientation
    set row_height_um 0.0
    foreach bank $banks column {0 1} {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $cell && [regexp {bank\\?\[?(\d+)\\?\]?[./]} [$inst getName] -> index] && $index == $bank} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: [llength $found] instances of $cell for bank $bank"
        }
        set inst [lindex $found 0]
        set x [expr {$block_x + $column * ($macro_width + $::env(MACRO_COLUMN_GAP))}]
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set row_height_um [expr {max($row_height_um, [microns [[$inst getMaster] getHeight]])}]
    }
    set row_y [expr {$row_y + $row_height_um + $row_gap}]
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [llength $macros] macros in the netlist, [llength $placed] in the table"
}
set block_top [expr {$row_y}]
if {$block_top > $core_y + $core_height - 100.0 || $block_width > $core_width - 200.0} {
    error "floorplan: the macro block leaves too little room for the logic band and sides"
}

# keep-outs
# The halo closes the 30 um gaps between macros; in the channel it leaves room for the pins' wiring.
set halo $::env(MACRO_PLACE_HALO)
foreach inst $placed {
    set box [$inst getBBox]
    set x0 [expr {max($core_x, [microns [$box xMin]] - $halo)}]
    set y0 [expr {max($core_y, [microns [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x + $core_width, [microns [$box xMax]] + $halo)}]
    set y1 [expr {min($core_y + $core_height, [microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
set pin_names {}
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string index $port 0] eq "#"} {
        continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[string first "$port\[" $name] == 0 && [regexp {^[^\[]+\[(\d+)\]$} $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: $port of the pin order matches no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend pin_names [lindex $bit 1]
    }
}
close $order_file
if {[llength $pin_names] != [llength [$block getBTerms]] || [llength [lsort -unique $pin_names]] != [llength $pin_names]} {
    error "floorplan: the pin order names [llength $pin_names] pins, the netlist has [llength [$block getBTerms]]"
}
set pin_span [expr {$core_width - 2 * $::env(PIN_EDGE_MARGIN)}]
set pin_pitch [expr {floor($pin_span / ([llength $pin_names] - 1) / $site_width) * $site_width}]
set pin_x [expr {$core_x + round(($core_width - $pin_pitch * ([llength $pin_names] - 1)) / 2 / $site_width) * $site_width}]
set layer_index 0
foreach name $pin_names {
    set layer [lindex $::env(PIN_LAYERS) [expr {$layer_index % [llength $::env(PIN_LAYERS)]}]]
    place_pin -pin_name $name -layer $layer -location [list $pin_x $die_height] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
    incr layer_index
}

# report
set report [open [report_file floorplan.rpt] w]
puts $report "standard cells, scan flops counted: [format %.0f $cell_area] um2 ($flop_count flops)"
puts $report "macros: [llength $macros], [format %.0f $macro_area] um2"
puts $report "core target: [format %.0f $macro_area] + [format %.0f $cell_area] / $utilization = [format %.0f $core_target] um2"
puts $report "core: [format %.2f $core_width] x [format %.2f $core_height] um at ([format %.2f $core_x], [format %.2f $core_y]),\
    [expr {$::env(CORE_SIZE) eq "" ? "derived" : "frozen"}]"
puts $report "die: [format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.3f [expr {$die_width / $die_height}]]"
puts $report "utilization: [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]%"
puts $report "macro block: [format %.2f $block_width] x [format %.2f [expr {$block_top - $core_y}]] um at x [format %.2f $block_x]"
puts $report "pins: [llength $pin_names] at a pitch of [format %.2f $pin_pitch] um"
close $report

run_hook POST_FLOORPLAN_TCL
save_stage 1_floorplan
save_def 1_floorplan
