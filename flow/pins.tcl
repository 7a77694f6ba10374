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
# A later netlist of the block keeps the pins of an earlier layout, which
# FLOW_PIN_TABLE gives as a table of pin centres and sizes.
if {[info exists ::env(FLOW_PIN_TABLE)]} {
    set rows {}
    set fh [open $::env(FLOW_PIN_TABLE)]
    foreach line [split [read $fh] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} continue
        lassign [split $line ,] name layer x y width height
        dict set rows $name [list $layer $x $y $width $height]
    }
    close $fh
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $rows $name]} { flow::fail "port $name has no row in $::env(FLOW_PIN_TABLE)" }
        lassign [dict get $rows $name] layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    if {[dict size $rows] != [llength [get_ports *]]} {
        flow::fail "[dict size $rows] rows in $::env(FLOW_PIN_TABLE) for [llength [get_ports *]] ports"
    }
    flow::note "[dict size $rows] pins placed from $::env(FLOW_PIN_TABLE)"
} else {
    place_pins -hor_layers [dict get $cfg::pin_layers hor] -ver_layers [dict get $cfg::pin_layers ver] \
        -corner_avoidance 4.32 -min_distance 2 -min_distance_in_tracks
}

flow::save pins
