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
if {$failures} {
    puts "check_cells: $failures checks fail"
    exit 1
}
puts "check_cells: hold buffers and SLVT within their limits"
