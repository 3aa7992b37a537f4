# Views, netlist and constraints for the power and clock-gating checks

proc fail {message} {
    puts stderr "error: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc optional_setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# A saved database or a placed DEF brings the cell locations, from which the
# wires can be estimated. A database carries its own LEF views.
set db_file [optional_setting DB_FILE]
set def_file [optional_setting DEF_FILE]
if {$db_file eq ""} {
    foreach lef [setting LEF_FILES] {
        read_lef $lef
    }
}
foreach library [setting LIB_FILES] {
    read_liberty $library
}
if {$db_file ne ""} {
    read_db $db_file
} elseif {$def_file ne ""} {
    read_def $def_file
} else {
    read_verilog [setting NETLIST]
    link_design [setting DESIGN_TOP]
}
