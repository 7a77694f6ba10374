# Hold of the scan chain hops

# Each hop from a flop to the next one's scan input is timed for hold at FF
# in the shift mode on the final layout. Its need splits into the clock
# part (the capture flop's late arrival less the launch flop's early
# arrival and the common-path credit, which holds skew, offsets and the OCV
# of the unshared tree), the check (uncertainty and library hold) and the
# hop's own path (clock to output and wire), which the hold buffers lengthen.
source [file join $::env(FLOW_ROOT) flow setup.tcl]
set odb [expr {[info exists ::env(HOPS_ODB)] ? $::env(HOPS_ODB) : [file join $flow::build final $flow::top.odb]}]
set spef [expr {[info exists ::env(HOPS_SPEF)] ? $::env(HOPS_SPEF) : [file join $flow::build final $flow::top.spef]}]
set out [expr {[info exists ::env(HOPS_OUT)] ? $::env(HOPS_OUT) : [file join $flow::build checks shift_hops.csv]}]
foreach file [list $odb $spef] {
    if {![file exists $file]} { puts "FAIL  input  $file is missing"; exit 1 }
}
file mkdir [file dirname $out]

set ::clock_tree_built 1
flow::read_libs
read_db $odb
flow::wire_rc
flow::bar_cells
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $spef }
flow::read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "shift_hops: $odb with $spef, shift mode at FF"

# Time every scan input
set ends [get_pins -hierarchical */SI]
with_output_to_variable text [list report_checks -corner ff -path_delay min -to $ends \
    -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1 -format full_clock_expanded -digits 2]

# Read each path
set rows {}
set path {}
foreach line [split $text "\n"] {
    # A start without the register tag of synthesis is a port.
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set start [string map {"\\" ""} $start]
        set path [dict create start $start port [expr {[string first {$_} $start] < 0}] stage launch \
            hold_buffers 0 buffer_delay 0.0]
        continue
    }
    if {![dict size $path]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+)/(\S+) \((\S+)\)} $line -> delay time cell pin master]} {
        set cell [string map {"\\" ""} $cell]
        if {[dict get $path stage] eq "launch"} {
            if {$cell eq [dict get $path start] && $pin eq "CLK"} { dict set path launch $time }
            if {[regexp {^hold[0-9]+$} $cell]} {
                dict incr path hold_buffers
                dict set path buffer_delay [expr {[dict get $path buffer_delay] + $delay}]
            }
            if {$pin eq "SI"} { dict set path end $cell }
        } elseif {$pin eq "CLK"} {
            dict set path capture $time
        }
        continue
    }
    if {[dict get $path stage] eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        dict set path arrival $time
        dict set path stage capture
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> credit]} { dict set path credit $credit; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> value]} { dict set path uncertainty $value; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> value]} { dict set path library $value; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        dict set path slack $slack
        if {![dict get $path port]} {
            foreach key {launch capture arrival credit uncertainty library end} {
                if {![dict exists $path $key]} { puts "FAIL  parse  the path from [dict get $path start] has no $key"; exit 1 }
            }
            lappend rows $path
        }
        set path {}
    }
}
if {![llength $rows]} { puts "FAIL  parse  no hop between flops was read"; exit 1 }

# Split each need
set fh [open $out w]
puts $fh "start,end,clock_part_ps,check_ps,own_path_ps,hold_buffers,buffer_delay_ps,slack_ps"
set stats {}
foreach path $rows {
    dict with path {
        set clock_part [expr {$capture + $credit - $launch}]
        set check [expr {$uncertainty + $library}]
        set own [expr {$arrival - $launch - $buffer_delay}]
        set bare [expr {$own - $clock_part - $check}]
    }
    puts $fh [format "%s,%s,%.2f,%.2f,%.2f,%d,%.2f,%.2f" [dict get $path start] [dict get $path end] $clock_part $check $own \
        [dict get $path hold_buffers] [dict get $path buffer_delay] [dict get $path slack]]
    set class [expr {$bare < 0 ? "need padding" : "meet bare"}]
    dict lappend stats $class [list $clock_part $check $own [dict get $path hold_buffers]]
}
close $fh

puts [format "%-13s %6s %12s %12s %12s %14s" class hops "clock part" "check" "own path" "hold buffers"]
foreach class {"meet bare" "need padding"} {
    if {![dict exists $stats $class]} continue
    set items [dict get $stats $class]
    set count [llength $items]
    set sums {0.0 0.0 0.0 0}
    foreach item $items { set sums [lmap sum $sums value $item { expr {$sum + $value} }] }
    lassign $sums clock_part check own buffers
    puts [format "%-13s %6d %+12.2f %12.2f %12.2f %14d" $class $count [expr {$clock_part / $count}] \
        [expr {$check / $count}] [expr {$own / $count}] [expr {int($buffers)}]]
}
puts "shift_hops: mean ps a hop; [llength $rows] hops between flops; rows in $out"
