# Clock tree check of core_clk

source [file join $::env(FLOW_ROOT) flow setup.tcl]
source [file join $::env(FLOW_ROOT) flow schedule.tcl]
set def [expr {[info exists ::env(CTS_DEF)] ? $::env(CTS_DEF) : [file join $flow::build cts $flow::top.def]}]
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : [file join $flow::root flow skew_schedule.csv]}]
if {![file exists $def]} { puts "FAIL  input  $def is missing"; exit 1 }

set insertion_limit 350.0
set skew_limit 80.0

# read the design with the built tree
flow::read_lefs
flow::read_libs
read_def $def
set ::clock_tree_built 1
flow::after_load
flow::routing_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "check_clock: read $def"

# unscheduled registers at each corner
set schedule [flow::read_schedule $schedule_file]
set sinks [flow::unscheduled_sinks $schedule]
set failures 0
foreach corner {ss ff} {
    lassign [flow::spread [flow::arrivals $sinks $corner]] count mean low high
    set skew [expr {$high - $low}]
    set verdict [expr {$count > 0 && $high <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s  %s  %d registers, mean %.1f ps, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $verdict $corner $count $mean $low $high $insertion_limit $skew $skew_limit]
}
if {$failures} {
    puts "check_clock: $failures corners fail"
    exit 1
}
puts "check_clock: insertion and skew met at ss and ff"
