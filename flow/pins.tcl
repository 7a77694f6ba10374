# Pin placement stage

source [file join [file dirname [info script]] setup.tcl]
flow::begin pins
flow::load_stage macros

# Constrain each port to its side
set edge_of {west left east right north top south bottom}
set sided {}
dict for {side patterns} $cfg::pin_sides {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { flow::fail "no port matches $pattern (side $side)" }
        foreach port $ports { lappend names [get_full_name $port] }
    }
    set names [lsort -unique $names]
    foreach name $names {
        if {[dict exists $sided $name]} { flow::fail "port $name is given two sides" }
        dict set sided $name $side
    }
    set_io_pin_constraint -pin_names $names -region [dict get $edge_of $side]:*
    flow::note "$side: [llength $names] pins"
}
# Check that every port has a side
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $sided $name]} { flow::fail "port $name has no side in cfg::pin_sides" }
}

# Place the pins
place_pins -hor_layers [dict get $cfg::pin_layers hor] -ver_layers [dict get $cfg::pin_layers ver] \
    -corner_avoidance 4.32 -min_distance 2 -min_distance_in_tracks

flow::save pins
