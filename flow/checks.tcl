# Checks after placement

# Each check returns its faults, and flow::verdict stops the run on any.

# Check the macros
# Every macro must be fixed, inside the core, on the manufacturing grid, not
# turned by 90 degrees and clear of the others.
proc flow::check_macros {} {
    set faults {}
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach inst [flow::all_macros] {
        set name [$inst getName]
        set b [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "macro $name is turned by 90 degrees ([$inst getOrient])"
        }
        lassign [$inst getLocation] ox oy
        if {$ox % $grid || $oy % $grid} { lappend faults "macro $name is off the manufacturing grid" }
        if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        foreach {other ob} $boxes {
            if {[$b xMin] < [lindex $ob 2] && [lindex $ob 0] < [$b xMax] && [$b yMin] < [lindex $ob 3] && [lindex $ob 1] < [$b yMax]} {
                lappend faults "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    return $faults
}

# Check the supplies
proc flow::check_supplies {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr count
                if {$count <= 10} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
            }
        }
    }
    if {$count > 10} { lappend faults "... [expr {$count - 10}] more unconnected supply pins" }
    foreach net {VDD VSS} {
        # Cells are not legalised yet, so the grid is judged with the macros and rails alone.
        if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "power grid of $net: $message" }
    }
    return $faults
}

# List empty constraint queries
proc flow::check_unmatched {mode} {
    lmap query $::flow::unmatched { format "%s constraints: %s matches nothing" $mode $query }
}

# List untimed endpoints
# An endpoint that check_setup lists still counts as timed when a path such
# as a set_max_delay reaches it with a finite slack.
proc flow::unconstrained_endpoints {file} {
    check_setup -verbose -unconstrained_endpoints > $file
    set fh [open $file]
    set text [read $fh]
    close $fh
    set names {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "*nconstrained*" $line] || [string match {\[*} $line]} continue
        set name [lindex $line 0]
        set object [sta::find_pin $name]
        if {$object eq "NULL" || $object eq ""} { set object [get_ports -quiet $name] }
        if {[llength $object]} {
            set slack [get_property $object slack_max]
            if {[string is double -strict $slack] && ![string match -nocase *inf* $slack] && abs($slack) < 1e29} continue
        }
        lappend names $name
    }
    return [lsort -unique $names]
}

# Report faults and stop
proc flow::verdict {what faults} {
    if {![llength $faults]} {
        flow::note "check $what: clean"
        return
    }
    foreach fault $faults { puts "ERROR: $what: $fault" }
    flow::fail "[llength $faults] faults in $what"
}
