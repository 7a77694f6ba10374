# Hold on estimated against extracted wires

# Each endpoint that comes within the window of hold at FF on either kind of
# wire is listed with both slacks. ESTIMATE=layers times the estimates on the
# layer RC alone, as the flow did before its estimates took the extraction
# rules.
source [file join $::env(FLOW_ROOT) flow setup.tcl]
set stage [expr {[info exists ::env(CORRELATE_STAGE)] ? $::env(CORRELATE_STAGE) : "route"}]
set odb [file join $flow::build $stage $flow::top.odb]
set spef [expr {[info exists ::env(CORRELATE_SPEF)] ? $::env(CORRELATE_SPEF) : [file join $flow::build eco route.spef]}]
set out [expr {[info exists ::env(CORRELATE_OUT)] ? $::env(CORRELATE_OUT) : [file join $flow::build checks hold_correlation.csv]}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "rules"}]
set window 20.0
foreach file [list $odb $spef] {
    if {![file exists $file]} { puts "FAIL  input  $file is missing"; exit 1 }
}
if {$estimate ni {rules layers}} { puts "FAIL  input  ESTIMATE must be rules or layers"; exit 1 }
if {$estimate eq "layers"} { proc flow::estimate_rules {} {} }
file mkdir [file dirname $out]

set ::clock_tree_built 1
flow::read_libs
read_db $odb
flow::wire_rc
flow::bar_cells
puts "hold_correlation: $odb on estimates from the $estimate against $spef"

# Endpoint slacks under the window at FF
proc hold_ends {window} {
    with_output_to_variable text [list report_checks -corner ff -path_delay min -slack_max $window \
        -group_path_count 200000 -endpoint_path_count 1 -format end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} {
            dict set found $pin $slack
        }
    }
    return $found
}

proc pin_slack {pin} {
    with_output_to_variable text [list report_checks -corner ff -path_delay min -to $pin -format end]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return ""
}

proc class_of {pin} {
    if {[string match */SI $pin]} { return "scan shift" }
    if {[string match */SE $pin]} { return "scan enable" }
    if {[string match *u_macro/* $pin]} { return "SRAM inputs" }
    if {[string first / $pin] < 0} { return "ports" }
    return "functional"
}

set fh [open $out w]
puts $fh "mode,class,endpoint,estimated_ps,extracted_ps"
set rows {}
foreach mode {func shift} {
    set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
    if {$mode ne "func"} { set_mode $mode }
    flow::read_constraints $sdc
    set_propagated_clock [all_clocks]

    estimate_parasitics -global_routing
    set estimated [hold_ends $window]
    foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $spef }
    set extracted [hold_ends $window]

    # Fill in the other side of each endpoint
    set ends [lsort -unique [concat [dict keys $estimated] [dict keys $extracted]]]
    foreach pin $ends {
        if {![dict exists $extracted $pin]} { dict set extracted $pin [pin_slack $pin] }
    }
    estimate_parasitics -global_routing
    foreach pin $ends {
        if {![dict exists $estimated $pin]} { dict set estimated $pin [pin_slack $pin] }
    }
    foreach pin $ends {
        set est [dict get $estimated $pin]
        set ext [dict get $extracted $pin]
        if {$est eq "" || $ext eq ""} { puts "FAIL  $mode  no hold path to $pin on one kind of wire"; exit 1 }
        puts $fh [format "%s,%s,%s,%.2f,%.2f" $mode [class_of $pin] $pin $est $ext]
        lappend rows [list $mode [class_of $pin] $est $ext]
    }
    puts [format "hold_correlation: %s, %d endpoints within %.0f ps of hold at FF on either wire" $mode [llength $ends] $window]
}
close $fh

# Summary by mode and class
puts [format "%-6s %-12s %6s %9s %9s %9s %9s %7s" mode class ends "mean" "std dev" "min" "max" "misses"]
foreach mode {func shift} {
    foreach class {"scan shift" "scan enable" "SRAM inputs" "functional" "ports"} {
        set diffs {}
        set misses 0
        foreach row $rows {
            lassign $row m c est ext
            if {$m ne $mode || $c ne $class} continue
            lappend diffs [expr {$est - $ext}]
            if {$est >= 0 && $ext < 0} { incr misses }
        }
        if {![llength $diffs]} continue
        set mean [expr {[tcl::mathop::+ {*}$diffs] / [llength $diffs]}]
        set square 0.0
        foreach diff $diffs { set square [expr {$square + ($diff - $mean) ** 2}] }
        set deviation [expr {sqrt($square / [llength $diffs])}]
        puts [format "%-6s %-12s %6d %+9.2f %9.2f %+9.2f %+9.2f %7d" $mode $class [llength $diffs] $mean $deviation \
            [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] $misses]
    }
}
puts "hold_correlation: estimated minus extracted slack in ps; misses meet hold on the estimate and fail extracted; rows in $out"
