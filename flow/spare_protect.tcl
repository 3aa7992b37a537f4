# Spares of release 2.1 made dont_touch once the clock tree is built
#
# The spare clock gates and flops stayed free until now, since the tree builder reconnects their clock
# pins and refuses a dont_touch cell. From here on every spare, its ties and the version field's
# constant cells are dont_touch, for timing repair, resizing and the closing ECO stage. The stage
# fails if a spare was lost or changed kind on the way, against the spare map of global placement.

set block [ord::get_db_block]
set expected [dict create]
set map [open [report_file spare_map.tsv]]
gets $map
while {[gets $map line] >= 0} {
    foreach cell [lindex [split $line \t] 4] {
        lassign [split $cell :] name master
        dict set expected $name $master
    }
}
close $map
if {![dict size $expected]} {
    error "spare protection: the spare map lists no cell"
}

set protected 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![dict exists $expected $name]} {
            error "spare protection: $name is not in the spare map"
        }
        if {[[$inst getMaster] getName] ne [dict get $expected $name]} {
            error "spare protection: $name is [[$inst getMaster] getName], the map has [dict get $expected $name]"
        }
        dict unset expected $name
        $inst setDoNotTouch 1
        incr protected
    } elseif {[string match *u_version*u_high $name] || [string match *u_version*u_low $name]} {
        $inst setDoNotTouch 1
        incr protected
    }
}
if {[dict size $expected]} {
    error "spare protection: [dict size $expected] spares of the map are gone, such as [lindex [dict keys $expected] 0]"
}
puts "spare protection: $protected cells dont_touch"
