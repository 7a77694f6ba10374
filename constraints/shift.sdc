# fsync scan mode: shift and capture at scan_clk

# Clock
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
set scan_period 5000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $scan_period * 10.0 - 1e-6) / 10.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Mode
# Shift mode holds test_mode high, so every clock_mux passes scan_clk and the resets stay inactive.
set_case_analysis 1 [get_ports test_mode]
# The tester parks the functional clocks low in shift: each glitch-free clock_mux (OA222 with a consensus term) keeps an arc from them otherwise.
set_case_analysis 0 [get_ports {core_clk ring_clk time_clk}]
# The tester holds the reset pins inactive in shift; test_mode also masks each synchronised reset.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n time_rst_n}]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%
# Their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Load the port budget helper
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SDC_HELPER_DIR) sdc.tcl]
}

# Scan ports
# The tester takes 40% of the period (2 ns) outside the block each way, which
# covers its pad and board skew at 200 MHz. The block keeps 3 ns between a
# chain end and its south pin. The minimum delay is 0 because the tester
# holds scan_in to the edge, so hold is checked in full.
set scan_io [at_mean_arrival scan_clk]
set scan_budget [expr {0.4 * $scan_period}]
set_input_delay  {*}$scan_io -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$scan_io -min 0.0          [get_ports scan_in*]
set_output_delay {*}$scan_io -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_io -min 0.0          [get_ports scan_out*]

# Scan enable
# scan_en is left free, so the flow builds and repairs its tree and the
# capture cycle at scan_clk is timed too. It switches between shift and
# capture under the same tester budget as scan_in, and must settle at every
# scan flop and clock gate within one scan_clk period.
set_input_delay  {*}$scan_io -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$scan_io -min 0.0          [get_ports scan_en]

# Functional ports
# In a capture cycle every register of the chip runs on scan_clk, so the
# functional ports are timed against it with the scan ports' budget. An
# untimed input would reach the capture registers as an asynchronous
# crossing. The chip launches these inputs from its own registers, clocked
# no earlier than this mean arrival, and an ASAP7 flop's clock to output
# alone takes 22 ps at FF, so the inputs hold for 20 ps after it. With 0 ps
# the derates of the scan clock's trunk and mux, which no path from a port
# shares in the timer, set hold padding that the functional paths carry.
set capture_hold 20.0
set func_in  [get_ports {smp_in_valid smp_in_chan* smp_in_i* smp_in_q* ring_in_valid ring_in_data* time_in_value*}]
set func_out [get_ports {smp_out_valid smp_out_chan* smp_out_i* smp_out_q* est_valid est_data* ring_out_valid ring_out_data*}]
set_input_delay  {*}$scan_io -max $scan_budget $func_in
set_input_delay  {*}$scan_io -min $capture_hold $func_in
set_output_delay {*}$scan_io -max $scan_budget $func_out
set_output_delay {*}$scan_io -min 0.0          $func_out
