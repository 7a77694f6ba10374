# Stage final: hand-off netlist, parasitics and constraints

source [file join [file dirname [info script]] setup.tcl]
flow::begin final

set ::clock_tree_built 1
flow::load_stage $::env(FINAL_FROM)
set_propagated_clock [all_clocks]
set dir [flow::stage_dir final]

# Connect the supplies of every cell
global_connect

# Stop on an illegal placement
if {[catch {check_placement -verbose} message]} { flow::fail "placement is not legal: $message" }

# Save the layout before extraction
# Extraction drops the router's patches from the session, so the database,
# the DEF and the netlist are written first.
flow::save final
write_verilog -include_pwr_gnd $dir/$flow::top.pg.v

# Extract the parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $dir/$flow::top.spef
flow::note "wrote $dir/$flow::top.spef"

# Write the constraints of both modes
# These are the constraints as the timer holds them after the tree, with
# the port budgets counted from the built tree's mean arrival.
write_sdc -no_timestamp $dir/$flow::top.func.sdc
set_mode shift
flow::read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $dir/$flow::top.shift.sdc
flow::note "wrote the func and shift constraints"
