# Parasitics of a routed stage

# Extraction drops the router's patches from the session, so it runs in a
# session of its own that saves nothing but the SPEF.
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(EXTRACT_FROM)
flow::begin eco
set ::clock_tree_built 1
flow::load_stage $stage
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef [file join [flow::stage_dir eco] $stage.spef]
flow::note "wrote the parasitics of stage $stage"
