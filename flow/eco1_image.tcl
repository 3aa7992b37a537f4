# Picture of the ECO layout: the cells that it added stand out, framed with some of the block around them

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# added cells, as the ECO's report lists them
set names {}
set file [open $::env(ECO_REPORT)]
set listing 0
foreach line [split [read $file] "\n"] {
    if {[string match "cells added:*" $line]} {
        set listing 1
        continue
    }
    if {$listing && ![string match "  *" $line]} {
        break
    }
    if {$listing} {
        lappend names [lindex $line 0]
    }
}
close $file
if {![llength $names]} {
    error "picture: no added cells in $::env(ECO_REPORT)"
}

set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: $name is not in the layout"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}

# added cells highlighted over the kept ones
foreach name $names {
    select -type Inst -name $name -highlight 0
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
              [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
