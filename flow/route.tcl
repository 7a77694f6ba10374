# Stage route: global routing, then detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]
flow::begin route

# The clock tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
# The shift constraints come first, for their hold repair on the global
# routes; the functional ones replace them after it.
flow::load_stage cts $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set dir [flow::stage_dir route]
set block [ord::get_db_block]

# ---- global route ----
# Signals on M2 to M7 and clocks on M4 to M7 (flow::routing_layers); M8
# and M9 carry the power mesh alone.
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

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

# ---- repair on the global routes ----
# The routes move clock and data arrivals by a few ps from the tree's
# estimate, and the fill later takes every free site. Slew and hold are
# repaired here while the rows still have room. Only the ends that miss
# hold are padded, up to 2 ps: padding every end under the tree stage's
# 5 ps again cost 5,500 buffers and took the block over 100,000 cells.
set hold_margin 2.0
# The shift constraints leave scan_en free, so the repair of slew sees its
# tree here.
repair_design -slew_margin 20 -cap_margin 20
report_checks -corner ff -path_delay min -format end -group_path_count 20 > $dir/hold_shift_before_repair.rpt
flow::note "shift mode on the global routes: hold slack at ff [worst ff min] ps before repair"
flow::repair_hold_misses $hold_margin
flow::note "shift mode on the global routes: hold slack at ff [worst ff min] ps after repair"

set_mode func
flow::read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -format end -group_path_count 20 > $dir/setup_before_repair.rpt
report_checks -corner ff -path_delay min -format end -group_path_count 20 > $dir/hold_before_repair.rpt
flow::note "functional mode on the global routes: setup slack at ss [worst ss max] ps, hold slack at ff [worst ff min] ps before repair"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
flow::repair_hold_misses $hold_margin
detailed_placement

# Route again over the repaired placement
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose

# overflow: the router writes one marker a congested edge
set overflow 0
if {[file exists $dir/congestion.rpt]} {
    set fh [open $dir/congestion.rpt]
    foreach line [split [read $fh] "\n"] {
        if {[string match -nocase *overflow* $line] || [string match *violation* $line]} { incr overflow }
    }
    close $fh
}
flow::note "global route: $overflow congestion markers"

estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 5 > $dir/setup_ss_global.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_ff_global.rpt
set setup_ss [worst ss max]
set hold_ff [worst ff min]
flow::note "after global route: setup slack at ss $setup_ss ps, hold slack at ff $hold_ff ps"
write_db $dir/global.odb
write_guides $dir/$flow::top.guide

set fh [open $dir/global.txt w]
puts $fh "overflow_markers $overflow"
puts $fh "worst_max_ss $setup_ss"
puts $fh "worst_min_ff $hold_ff"

# clock arrivals on the global routes
set schedule [flow::read_schedule [file join $flow::root flow skew_schedule.csv]]
set sinks [flow::unscheduled_sinks $schedule]
foreach corner {ss ff} {
    lassign [flow::spread [flow::arrivals $sinks $corner]] count mean low high
    set tree_mean($corner) $mean
    set line [format "unscheduled %s: %d registers, mean %.1f, insertion %.1f to %.1f, skew %.1f ps" \
        $corner $count $mean $low $high [expr {$high - $low}]]
    flow::note $line
    puts $fh $line
}
foreach group $schedule {
    foreach corner {ss ff} {
        lassign [flow::spread [flow::arrivals [flow::group_pins $group] $corner]] count mean low high
        set line [format "%-12s %s: plan %+6.1f, achieved %+6.1f to %+6.1f ps" [dict get $group group] $corner \
            [dict get $group $corner] [expr {$low - $tree_mean($corner)}] [expr {$high - $tree_mean($corner)}]]
        flow::note $line
        puts $fh $line
    }
}
close $fh

# Detailed routing takes about an hour at this size, so it runs only on a
# global route without overflow that nearly meets setup.
if {$overflow > 0 || $setup_ss eq "" || $setup_ss < -10.0} {
    flow::fail "global route not fit for detailed routing (overflow markers $overflow, setup slack at ss $setup_ss ps)"
}

# ---- fill ----
# Decap and filler cells fill every gap in the rows before detailed routing,
# so the router sees their rails and the GDS has no empty site. Each flavour
# has its own fill, because a gap takes the implant of its neighbours.
set fill_masters {}
foreach vt $cfg::vts {
    foreach size {10 6 4 2 1} { lappend fill_masters DECAPx${size}_ASAP7_75t_$vt }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
if {[catch {check_placement -verbose} message]} { flow::fail "placement is not legal after fill: $message" }

# ---- detailed route ----
detailed_route -output_drc $dir/drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 5 > $dir/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_ff.rpt
flow::save route
