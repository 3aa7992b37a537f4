# Pictures of a saved layout: the cells, and the placement density map

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
# The area is given, since a window that was never shown has no size to frame.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)

if {[info exists ::env(IMAGE_DENSITY_FILE)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_DENSITY_FILE)
}
