# Pictures of a saved layout: the cells, the placement density map, or the routed layers

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The area is given, since a window that was never shown has no size to frame.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]

# cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
if {[info exists ::env(IMAGE_FILE)]} {
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}

# density map over the macros and keep-outs, in bins of 20 um
if {[info exists ::env(IMAGE_DENSITY_FILE)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_DENSITY_FILE)
}

# routed layout: macros, cells and the signal layers, without the grid's stripes
if {[info exists ::env(IMAGE_ROUTED_FILE)]} {
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_ROUTED_FILE)
}
