# Cell mix check: hold buffers and SLVT

source [file join $::env(FLOW_ROOT) flow setup.tcl]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $flow::build final $flow::top.def]}]
if {![file exists $def]} { puts "FAIL  input  $def is missing"; exit 1 }

set hold_share_limit 10.0
set slvt_share_limit 32.0

flow::read_lefs
read_def $def
puts "check_cells: read $def"

# Hold buffers are the cells that the timing repair names hold<n>.
set per [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_count 0
set class_area {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![flow::is_logic_cell $master]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $per / $per}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $size}]
    }
}
if {!$cells} { puts "FAIL  input  no standard cells in $def"; exit 1 }

# Class each hold buffer by the pins at the end of its chain
# A chain ends on a scan input (scan shift), a scan enable pin of a flop or
# clock gate (scan enable), a macro pin (SRAM inputs, by bank kind) or any
# other pin (functional).
proc hold_class {inst} {
    set todo [list $inst]
    set seen {}
    set classes {}
    while {[llength $todo]} {
        set cell [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isBlock]} {
                    dict set classes "SRAM inputs ([lindex [split [$master getName] _] 0])" 1
                } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$master getType] ne "CORE_ANTENNACELL"} {
                    lappend todo $next
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    dict set classes "scan shift" 1
                } elseif {[[$load getMTerm] getName] eq "SE"} {
                    dict set classes "scan enable" 1
                } else {
                    dict set classes "functional" 1
                }
            }
            if {[llength [$net getBTerms]]} { dict set classes "functional" 1 }
        }
    }
    if {![dict size $classes]} { return "unconnected" }
    if {[dict size $classes] > 1} { return "mixed" }
    return [lindex [dict keys $classes] 0]
}

set failures 0
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$hold_share < $hold_share_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s  hold  %d hold buffers, %.1f of %.1f um2 standard-cell area, %.2f%% (limit under %.0f%%)" \
    $verdict $hold_count $hold_area $area $hold_share $hold_share_limit]
set verdict [expr {$slvt_share <= $slvt_share_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s  slvt  %d of %d cells, %.2f%% (limit %.0f%%)" $verdict $slvt $cells $slvt_share $slvt_share_limit]

# Report the hold buffers by path class
set by_class {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $per / $per}]
    set class [hold_class $inst]
    dict incr by_class $class
    dict set class_area $class [expr {([dict exists $class_area $class] ? [dict get $class_area $class] : 0.0) + $size}]
}
foreach class [lsort [dict keys $by_class]] {
    puts [format "      hold  %-28s %5d buffers, %6.1f um2" $class [dict get $by_class $class] [dict get $class_area $class]]
}
if {$failures} {
    puts "check_cells: $failures checks fail"
    exit 1
}
puts "check_cells: hold buffers and SLVT within their limits"
