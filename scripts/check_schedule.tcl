# Skew schedule check: every scheduled sink against its plan

source [file join $::env(FLOW_ROOT) flow setup.tcl]
source [file join $::env(FLOW_ROOT) flow schedule.tcl]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $flow::build final $flow::top.def]}]
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : [file join $flow::root flow skew_schedule.csv]}]
if {![file exists $def]} { puts "FAIL  input  $def is missing"; exit 1 }

set tolerance 15.0
set offset_limit 120.0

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
puts "check_schedule: read $def [expr {$spef ne "" ? "and $spef" : "with estimated parasitics"}] and $schedule_file"

# reference: mean arrival of the unscheduled registers
set schedule [flow::read_schedule $schedule_file]
set sinks [flow::unscheduled_sinks $schedule]
foreach corner {ss ff} {
    set mean($corner) [lindex [flow::spread [flow::arrivals $sinks $corner]] 1]
    puts [format "check_schedule: %s reference %.1f ps over %d registers" $corner $mean($corner) [llength $sinks]]
}

# each group, each pin
# Every pin's planned and achieved arrival also goes to SCHEDULE_TABLE when
# it is set, for the hand-off.
set failures 0
set achieved {}
foreach group $schedule {
    set name [dict get $group group]
    set role [dict get $group role]
    set pins [flow::group_pins $group]
    foreach corner {ss ff} {
        set plan [dict get $group $corner]
        set problems {}
        if {abs($plan) > $offset_limit} { lappend problems "plan beyond $offset_limit ps" }
        if {($role eq "early" && $plan >= 0) || ($role eq "late" && $plan <= 0) || ($role eq "on-tree" && $plan != 0)} {
            lappend problems "plan does not fit role $role"
        }
        set times [flow::arrivals $pins $corner]
        if {[dict size $times] != [llength $pins] || ![llength $pins]} {
            lappend problems "[expr {[llength $pins] - [dict size $times]}] of [llength $pins] pins not reached by core_clk"
        }
        set worst 0.0
        set worst_pin ""
        set low 1e9
        set high -1e9
        dict for {pin time} $times {
            set offset [expr {$time - $mean($corner)}]
            dict set achieved $pin group $name
            dict set achieved $pin $corner [list $plan $offset]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            if {abs($offset - $plan) >= $worst} {
                set worst [expr {abs($offset - $plan)}]
                set worst_pin $pin
            }
            if {abs($offset) > $offset_limit} { lappend problems "$pin offset [format %.1f $offset] ps" }
        }
        if {$worst > $tolerance} { lappend problems [format "%s misses its plan by %.1f ps" $worst_pin $worst] }
        set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
        if {[llength $problems]} { incr failures }
        puts [format "%s  %-12s %-7s %s: %4d pins, plan %+6.1f, achieved %+6.1f to %+6.1f ps, worst miss %.1f ps" \
            $verdict $name $role $corner [dict size $times] $plan $low $high $worst]
        foreach problem [lrange $problems 0 4] { puts "      $problem" }
    }
}
if {[info exists ::env(SCHEDULE_TABLE)]} {
    set fh [open $::env(SCHEDULE_TABLE) w]
    puts $fh "group,pin,plan_ss_ps,achieved_ss_ps,plan_ff_ps,achieved_ff_ps"
    dict for {pin row} $achieved {
        lassign [dict get $row ss] plan_ss at_ss
        lassign [dict get $row ff] plan_ff at_ff
        puts $fh [format "%s,%s,%.1f,%.1f,%.1f,%.1f" [dict get $row group] $pin $plan_ss $at_ss $plan_ff $at_ff]
    }
    close $fh
    puts "check_schedule: wrote $::env(SCHEDULE_TABLE)"
}
if {$failures} {
    puts "check_schedule: $failures group corners fail"
    exit 1
}
puts "check_schedule: every scheduled sink within $tolerance ps of its plan at ss and ff"
