# Placement stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stitch.tcl]
flow::begin place
flow::load_stage scan
set dir [flow::stage_dir place]

# Place, stitch the chains, place again
global_placement -timing_driven -density $cfg::place_density
flow::stitch_chains $dir/scan_chains.txt
global_placement -incremental -timing_driven -density $cfg::place_density

# Report timing at the slow corner
# Clocks are still ideal and the parasitics come from placement.
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 3 -format end > $dir/timing_ss.rpt
report_checks -corner ss -path_delay max > $dir/worst_path_ss.rpt

# Record the setup slack
# The scene commands are tried first, and the older corner commands stand in
# where the scene is missing.
if {[catch {
    set scene [sta::find_scene ss]
    set wns [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
}]} {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
}
set fh [open $dir/timing.txt w]
puts $fh "wns_ss [sta::format_time $wns 2]"
puts $fh "tns_ss [sta::format_time $tns 2]"
close $fh
flow::note "setup at ss after placement: WNS [sta::format_time $wns 2], TNS [sta::format_time $tns 2] (ps)"
report_wns
report_tns

flow::save place
