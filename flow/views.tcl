# Timing and physical views of the block

# One session writes one corner's timing view, with that corner's Liberty
# alone. With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)
flow::begin views
set dir [flow::stage_dir views]

# Keep one corner
if {$view ne "lef"} {
    if {![dict exists $::cfg::corners $view]} { flow::fail "no corner $view" }
    set ::cfg::corners [dict create $view [dict get $::cfg::corners $view]]
}

# Read the final layout with the view's constraints
# The view's SDC has no driving cell on the inputs: the level above drives
# them, and a driving cell would count into every input arc.
set ::clock_tree_built 1
flow::load_stage final $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $dir/$flow::top.lef
    flow::note "wrote $dir/$flow::top.lef"
    exit 0
}

# Write the timing model of the corner
read_spef [file join [flow::stage_dir final] $flow::top.spef]
write_timing_model -scene $view -library_name ${flow::top}_$view $dir/${flow::top}_$view.lib
flow::note "wrote $dir/${flow::top}_$view.lib"
