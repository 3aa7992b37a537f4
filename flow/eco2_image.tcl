# Picture of release 2.2: the nets that the change routed and the spares that it took, over the whole block

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# routed nets, as the stage lists them
set file [open $::env(IMAGE_NETS)]
set nets [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file
if {![llength $nets]} {
    error "picture: no nets in $::env(IMAGE_NETS)"
}
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        error "picture: net $name is not in the layout"
    }
    select -type Net -name $name -highlight 0
}

# spares named by the patch
set file [open $::env(IMAGE_PATCH)]
set spares {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^pin (spare_\S+) } $line -> name] && ![string match *_tie* $name]} {
        dict set spares $name 1
    }
}
close $file
foreach name [dict keys $spares] {
    select -type Inst -name $name -highlight 1
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
