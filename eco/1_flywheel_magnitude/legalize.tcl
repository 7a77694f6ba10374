# Placement of new cells in the fill

namespace eval eco {}

# Collect the fill of every row
# Fill and decap cells stand only on legal sites, so a run of them is room
# that a new cell can take.
proc eco::fill_rows {} {
    variable rows
    variable orient
    set block [ord::get_db_block]
    set rows {}
    set orient {}
    foreach row [$block getRows] {
        dict set orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set b [$inst getBBox]
        dict lappend rows [$b yMin] [list [$b xMin] [$b xMax] [$inst getName]]
    }
    dict for {y spans} $rows { dict set rows $y [lsort -integer -index 0 $spans] }
}

# Find the best room for a cell in one row
proc eco::best_in_row {y width tx} {
    variable rows
    variable site
    set best ""
    set spans [dict get $rows $y]
    set count [llength $spans]
    set i 0
    while {$i < $count} {
        set run_start [lindex $spans $i 0]
        set run_end [lindex $spans $i 1]
        while {$i + 1 < $count && [lindex $spans [expr {$i + 1}] 0] == $run_end} {
            incr i
            set run_end [lindex $spans $i 1]
        }
        incr i
        if {$run_end - $run_start < $width} continue
        set x [expr {$tx - $width / 2}]
        set x [expr {$run_start + int(round(double($x - $run_start) / $site)) * $site}]
        set x [expr {max($run_start, min($run_end - $width, $x))}]
        set cost [expr {abs($x + $width / 2 - $tx)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x] }
    }
    return $best
}

# Take the room and remove the fill in it
proc eco::take {y x width} {
    variable rows
    set block [ord::get_db_block]
    set removed {}
    set kept {}
    foreach span [dict get $rows $y] {
        lassign $span x0 x1 name
        if {$x1 <= $x || $x0 >= $x + $width} { lappend kept $span; continue }
        if {$name ne ""} {
            odb::dbInst_destroy [$block findInst $name]
            lappend removed $name
        }
        if {$x0 < $x} { lappend kept [list $x0 $x ""] }
        if {$x1 > $x + $width} { lappend kept [list [expr {$x + $width}] $x1 ""] }
    }
    dict set rows $y [lsort -integer -index 0 $kept]
    return $removed
}

# Place each cell in the nearest room to its target
# Rows within 3 um are searched first, then within 15 um. Returns the names
# of the fill cells that gave way.
proc eco::legalize {insts targets} {
    variable rows
    variable orient
    variable site
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    eco::fill_rows
    set ys [lsort -integer [dict keys $rows]]
    set removed {}
    foreach inst $insts {
        lassign [dict get $targets $inst] tx ty
        set tx [flow::dbu $tx]
        set ty [flow::dbu $ty]
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach window {3.0 15.0} {
            set reach [flow::dbu $window]
            foreach y $ys {
                set dy [expr {abs($y + $height / 2 - $ty)}]
                if {$dy > $reach} continue
                set found [eco::best_in_row $y $width $tx]
                if {$found eq ""} continue
                set cost [expr {[lindex $found 0] + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [lindex $found 1] $y] }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { flow::fail "no room for [$inst getName] near [flow::um $tx] [flow::um $ty] um" }
        lassign $best cost x y
        lappend removed {*}[eco::take $y $x $width]
        $inst setOrient [dict get $orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $removed
}
