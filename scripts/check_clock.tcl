# Clock tree check of core_clk

source [file join $::env(FLOW_ROOT) flow setup.tcl]
source [file join $::env(FLOW_ROOT) flow schedule.tcl]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $flow::build final $flow::top.def]}]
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
set_propagated_clock [all_clocks]

# Take the extracted parasitics of a routed layout, else estimate them from
# the placement as the clock tree stage does
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} { puts "FAIL  input  $spef is missing"; exit 1 }
    foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $spef }
} else {
    estimate_parasitics -placement
}
puts "check_clock: read $def [expr {$spef ne "" ? "and $spef" : "with estimated parasitics"}]"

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
