# Clock arrivals and the skew schedule

# Read flow/skew_schedule.csv: a list of dicts with the keys group, pins,
# role, ss and ff (planned arrival in ps against the mean of the unscheduled
# core_clk registers).
proc flow::read_schedule {file} {
    set fh [open $file]
    set lines [split [string trim [read $fh]] "\n"]
    close $fh
    set header [split [lindex $lines 0] ,]
    if {$header ne {group pins role arrival_ss_ps arrival_ff_ps}} {
        error "$file: unexpected header '[lindex $lines 0]'"
    }
    set groups {}
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line ,] group pins role ss ff
        if {$role ni {early late on-tree}} { error "$file: group $group has role '$role'" }
        if {![string is double -strict $ss] || ![string is double -strict $ff]} {
            error "$file: group $group has no planned arrival at both corners"
        }
        lappend groups [dict create group $group pins $pins role $role ss $ss ff $ff]
    }
    return $groups
}

# Pins of one schedule group, by its query.
proc flow::group_pins {group} {
    get_pins -quiet [dict get $group pins]
}

# Register clock pins of core_clk that no schedule group names: rising-edge
# registers, no macros and no clock gates.
proc flow::unscheduled_sinks {schedule {clock core_clk}} {
    set scheduled {}
    foreach group $schedule {
        foreach pin [flow::group_pins $group] { dict set scheduled [get_full_name $pin] 1 }
    }
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        lappend sinks $pin
    }
    return $sinks
}

# Arrival (ps) of the rising clock edge at a pin in one scene, midway
# between early and late as the sign-off port budgets take it; empty if the
# clock does not reach the pin.
proc flow::arrival {pin scene {clock core_clk}} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

# {pin arrival} of every pin that the clock reaches.
proc flow::arrivals {pins scene {clock core_clk}} {
    set found {}
    foreach pin $pins {
        set time [flow::arrival $pin $scene $clock]
        if {$time ne ""} { dict set found [get_full_name $pin] $time }
    }
    return $found
}

# {count mean min max} of the values of a dict.
proc flow::spread {times} {
    set values [dict values $times]
    if {![llength $values]} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
