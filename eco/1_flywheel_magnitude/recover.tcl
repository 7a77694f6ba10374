# ECO 1: setup recovery on the patched layout

# The new loads, the new sinks on six clock leaves and the coupling of the
# new wires slow a few released paths by up to 13 ps. Each path under the
# floor gets a faster flavour of its slowest cell, which keeps the
# footprint, the pins and every wire, so nothing is routed again.
source [file join $::env(FLOW_ROOT) flow setup.tcl]
flow::begin recover
set ::clock_tree_built 1
flow::load_stage reroute
set_propagated_clock [all_clocks]
set dir [flow::stage_dir recover]
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner [file join [flow::stage_dir eco] reroute.spef] }

proc worst {corner side} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay $side -format end -group_path_count 1]
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    return $slack
}

# Set the floor
# Release 1.1 has 30.0 ps of setup slack at SS on its extracted wires in
# this timer; the floor keeps the patched layout within 2 ps of it.
set floor 28.0
set hold_floor 9.0
flow::note "before recovery: worst setup [worst ss max] ps at ss, worst hold [worst ff min] ps at ff"

# Find the cells that drive clock nets
set clock_drivers {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

# Worst hold through a cell at FF and SS
proc through_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach corner {ff ss} {
            with_output_to_variable text [list report_checks -corner $corner -path_delay min \
                -through [get_full_name [sta::db_to_sta_pin $iterm]] -format end]
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}

# Speed up one cell on each slow path, a round at a time
# The slowest RVT cell of a path goes LVT; a path with none takes its
# slowest LVT cell to SLVT. A swap that would leave hold through the cell
# under the hold floor is taken back and not tried again.
set faster {R L L SL}
set swapped {}
set refused {}
for {set round 1} {$round <= 40} {incr round} {
    set worst_now [worst ss max]
    if {$worst_now >= $floor} break
    with_output_to_variable text [list report_checks -corner ss -path_delay max -slack_max $floor \
        -group_path_count 500 -endpoint_path_count 1 -format full]
    set picks {}
    set path {}
    set in_data 0
    foreach line [concat [split $text "\n"] Startpoint:] {
        set line [string trim $line]
        if {[string match Startpoint:* $line]} {
            if {[llength $path]} {
                foreach flavour {R L} {
                    set choice [lsearch -all -inline -index 2 $path $flavour]
                    if {[llength $choice]} {
                        dict set picks [lindex [lsort -real -decreasing -index 1 $choice] 0 0] 1
                        break
                    }
                }
            }
            set path {}
            set in_data 1
            continue
        }
        if {[string match *data\ arrival\ time* $line]} { set in_data 0 }
        if {!$in_data} continue
        if {![regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/\S+ \((\S+)_ASAP7_75t_(L|R|SL)\)} $line -> delay cell base flavour]} continue
        if {[dict exists $clock_drivers $cell] || [dict exists $refused $cell] || [regexp {^(DECAP|FILL|TAP|ICG)} $base]} continue
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        lappend path [list $cell $delay $flavour]
    }
    if {![dict size $picks]} {
        flow::note "round $round: no cell left to speed up on the paths under $floor ps"
        break
    }
    set count 0
    foreach cell [dict keys $picks] {
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour
        set twin [$db findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
        if {$twin eq "NULL"} { dict set refused $cell 1; continue }
        $inst swapMaster $twin
        if {[through_hold $inst] < $hold_floor} {
            $inst swapMaster [$db findMaster $master]
            dict set refused $cell 1
            continue
        }
        if {![dict exists $swapped $cell]} { dict set swapped $cell $master }
        incr count
    }
    flow::note [format "round %d: worst setup %.2f ps, %d cells to a faster flavour" $round $worst_now $count]
}
foreach {corner side} {ss max ff min} {
    flow::note "after recovery: worst [expr {$side eq "max" ? "setup" : "hold"}] [worst $corner $side] ps at $corner"
}

# Write the swaps
set fh [open $dir/swaps.txt w]
dict for {cell master} $swapped {
    puts $fh "$cell $master [[[$block findInst $cell] getMaster] getName]"
}
close $fh
flow::note "[dict size $swapped] cells took a faster flavour, [dict size $refused] were refused"
flow::save recover
