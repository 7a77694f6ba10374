# fsync, scan shift mode (shift).
#
# Units are the ASAP7 libraries': ps and fF. The figures come from
# signoff/fsync.limits.toml (scan_clk 5 ns, shift mode only).
# In this mode test_mode = 1 puts every domain on scan_clk through its
# clock_mux and holds the resets inactive, and scan_en = 1 shifts the 16
# chains that the flow stitches after the first global placement. Only the
# scan ports are timed against scan_clk.
#
# Contents:
#   1. clock               scan_clk
#   2. mode                test_mode and scan_en high, functional clocks low,
#                          resets inactive
#   3. port environment    drivers, loads, derates
#   4. scan ports          scan_in (south), scan_out (south)
#   5. functional ports    bounded, not budgeted

# ---------------------------------------------------------------------------
# 1. Clock. Setup uncertainty is 3% of the period, hold uncertainty 8 ps.
# ---------------------------------------------------------------------------
set scan_period 5000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $scan_period * 10.0 - 1e-6) / 10.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# 2. Mode.
# ---------------------------------------------------------------------------
# Shift mode holds test_mode high, so every clock_mux passes scan_clk and the resets stay inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester parks the functional clocks low in shift: each glitch-free clock_mux (OA222 with a consensus term) keeps an arc from them otherwise.
set_case_analysis 0 [get_ports {core_clk ring_clk time_clk}]
# The tester holds the reset pins inactive in shift; test_mode also masks each synchronised reset.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n time_rst_n}]

# ---------------------------------------------------------------------------
# 3. Port environment: every port driven by BUFx2 (RVT) and loaded with 4 fF;
#    5% on-chip variation on cells and nets, 10% on the macros, whose Liberty
#    has a typical view only.
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Load the sign-off port-budget helper unless the session has it already
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SDC_HELPER_DIR) sdc.tcl]
}

# ---------------------------------------------------------------------------
# 4. Scan ports. The tester drives scan_in and samples scan_out on scan_clk.
#    Budget: 40% of the 5 ns period (2 ns) outside the block each way, so the
#    block keeps 3 ns from scan_in to the first flop and from the last flop
#    to scan_out. The chain ends sit near their south pins, so 3 ns leaves a
#    wide margin over the few hundred ps of wire and buffers, while 2 ns
#    outside covers a tester's pad and board skew at 200 MHz. Minimum delay
#    0: the tester holds scan_in to the edge, so hold is checked in full.
# ---------------------------------------------------------------------------
set scan_io [at_mean_arrival scan_clk]
set scan_budget [expr {0.4 * $scan_period}]
set_input_delay  {*}$scan_io -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$scan_io -min 0.0          [get_ports scan_in*]
set_output_delay {*}$scan_io -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_io -min 0.0          [get_ports scan_out*]

# ---------------------------------------------------------------------------
# 5. Functional ports. In shift they meet only the D pins that scan_en
#    deselects and the Q of flops that shift; their budgets are the
#    functional mode's. One scan period bounds them here, so nothing is
#    left untimed.
# ---------------------------------------------------------------------------
set func_in  [get_ports {smp_in_valid smp_in_chan* smp_in_i* smp_in_q* ring_in_valid ring_in_data* time_in_value*}]
set func_out [get_ports {smp_out_valid smp_out_chan* smp_out_i* smp_out_q* est_valid est_data* ring_out_valid ring_out_data*}]
# Functional inputs reach only D pins, which scan_en = 1 deselects while the chains shift; bounded, not budgeted.
set_max_delay $scan_period -from $func_in
# Functional outputs change with the shifting flops but nobody reads them during shift; bounded, not budgeted.
set_max_delay $scan_period -to $func_out
