# ECO 1: route the patched nets

source [file join $::env(FLOW_ROOT) flow setup.tcl]
flow::begin reroute
set ::clock_tree_built 1
flow::load_stage patch
set dir [flow::stage_dir reroute]
set block [ord::get_db_block]

# Read the touched nets
set fh [open [file join [flow::stage_dir patch] touched.txt]]
set names [split [string trim [read $fh]] "\n"]
close $fh

# Mark the touched nets for the incremental route
# The router follows pins that change after its start, so each touched net
# has one pin joined again, and loses its wires; every other wire stays as
# the release drew it.
global_route -start_incremental
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow::fail "touched net $name is not in the database" }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterm [lindex [$net getITerms] end]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_kept
    }
    $net setDoNotTouch $kept
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
flow::note "$count nets to route"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $dir/drc.rpt -verbose 1

# Fill the rows again
set fill_masters {}
foreach vt $cfg::vts {
    foreach size {10 6 4 2 1} { lappend fill_masters DECAPx${size}_ASAP7_75t_$vt }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
if {[catch {check_placement -verbose} message]} { flow::fail "placement is not legal after fill: $message" }
flow::save reroute
