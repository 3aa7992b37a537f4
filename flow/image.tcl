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

# Instances whose names match IMAGE_HIGHLIGHT (release 2.1: spare_*) are drawn in the first
# highlight colour in every picture.
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $::env(IMAGE_HIGHLIGHT) [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
        }
    }
}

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

# routed layout as the top level sees it: macros, the standard-cell rows, the supply stripes and the
# pins on the north edge, without the signal wires and cell layouts, which would cover everything at
# this size; a ruler marks the span of the signal pins, which are too small to show
if {[info exists ::env(IMAGE_ROUTED_FILE)]} {
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal5" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set pins [lmap bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lindex [$bterm getFirstPinLocation] 1
    }]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set top [expr {[lindex $area 3] - 40}]
    gui::add_ruler [expr {[tcl::mathfunc::min {*}$pins] / $scale}] $top \
        [expr {[tcl::mathfunc::max {*}$pins] / $scale}] $top "[llength $pins] signal pins"
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_ROUTED_FILE)
}
