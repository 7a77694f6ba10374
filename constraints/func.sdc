# fsync functional mode

# Clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
set core_period 909.0
set ring_period 8000.0
set time_period 10000.0
set hold_margin 8.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name time_clk -period $time_period [get_ports time_clk]

# Set 3% setup and 8 ps hold uncertainty
# The setup figure is rounded up to 0.1 ps (27.3 ps on core_clk).
foreach {clock period} [list core_clk $core_period ring_clk $ring_period time_clk $time_period] {
    set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0 - 1e-6) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}

# Mode
# Functional use holds test_mode low, so each clock_mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional use parks scan_clk low: each glitch-free clock_mux (an OA222 with a consensus term) keeps an arc from it otherwise.
set_case_analysis 0 [get_ports scan_clk]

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
# Port budgets count from the mean clock arrival at the registers, which is
# the clock itself before the clock tree is built.
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SDC_HELPER_DIR) sdc.tcl]
}

# core_clk ports
# Samples arrive 360 ps after core_clk. Samples out and estimates leave
# 410 ps before the neighbour's edge.
set core_io [at_mean_arrival core_clk]
set core_in  [get_ports {smp_in_valid smp_in_chan* smp_in_i* smp_in_q*}]
set core_out [get_ports {smp_out_valid smp_out_chan* smp_out_i* smp_out_q* est_valid est_data*}]
set_input_delay  {*}$core_io -max 360.0 $core_in
set_input_delay  {*}$core_io -min 0.0   $core_in
set_output_delay {*}$core_io -max 410.0 $core_out
set_output_delay {*}$core_io -min 0.0   $core_out

# ring_clk ports
set ring_io [at_mean_arrival ring_clk]
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_io -max 3600.0 $ring_in
set_input_delay  {*}$ring_io -min 0.0    $ring_in
set_output_delay {*}$ring_io -max 3600.0 $ring_out
set_output_delay {*}$ring_io -min 0.0    $ring_out

# time_clk ports
set time_io [at_mean_arrival time_clk]
set time_in [get_ports {time_in_value*}]
set_input_delay {*}$time_io -max 4000.0 $time_in
set_input_delay {*}$time_io -min 0.0    $time_in

# Resets
# Each bound is one period of the reset's own domain, so the synchroniser
# keeps its full resolution time.
# core_rst_n is asynchronous; it reaches only reset_sync's first stage in the core domain.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# ring_rst_n is asynchronous; it reaches only reset_sync's first stage in the ring domain.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# time_rst_n is asynchronous; it reaches only reset_sync's first stage in the time domain.
set_max_delay -ignore_clock_latency $time_period -from [get_ports time_rst_n]
# Hold means nothing for an asynchronous reset pin; its synchroniser absorbs any arrival.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n time_rst_n}]

# Scan ports
# The shift mode gives them their budgets. Here one scan period bounds them,
# so that nothing is left untimed.
set scan_period 5000.0
# scan_in feeds only SI pins, which scan_en = 0 deselects in functional use; bounded, not budgeted.
set_max_delay $scan_period -from [get_ports scan_in*]
# scan_out carries only the last flop of each chain, which has no functional reader outside; bounded, not budgeted.
set_max_delay $scan_period -to [get_ports scan_out*]

# Clock crossings
# core_clk, ring_clk and time_clk are asynchronous to each other. One core
# period bounds the synchroniser inputs, and the payloads below get their own
# bound.
# ring_clk to core_clk is asynchronous: request and payload cross through sync_cell and the handshake.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk to ring_clk is asynchronous: acknowledge and status cross through sync_cell and the handshake.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# time_clk to core_clk is asynchronous: the snapshot toggle crosses through sync_cell.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks time_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning; the synchronisers and handshakes cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning; the synchronisers and handshakes cover it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning; the synchronisers and handshakes cover it.
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks core_clk]

# Held payloads and snapshots
# These queries name registers of ring_regs, core_config and time_sync, and
# must follow them when they are renamed. Two core periods keep each payload
# settled before the earliest take on either side.
set payload_bound [expr {2 * $core_period}]
set cfg_payload  [get_cells {u_ring_regs.cfg_payload*}]
set sts_payload  [get_cells {u_core_config.sts_payload*}]
set time_payload [get_cells {u_time_sync.snapshot_value* u_time_sync.snapshot_valid*}]
# cfg_payload (ring) is held from one ring cycle before cfg_req rises until cfg_ack returns; core_config takes it after u_cfg_req_sync.
set_max_delay -ignore_clock_latency $payload_bound -from $cfg_payload -to [get_clocks core_clk]
# sts_payload (core) is held from one core cycle before sts_req rises until sts_ack returns; ring_regs takes it after u_sts_req_sync.
set_max_delay -ignore_clock_latency $payload_bound -from $sts_payload -to [get_clocks ring_clk]
# The station time snapshot changes only with its toggle; the core takes it three cycles after u_toggle_sync's first stage sees the change.
set_max_delay -ignore_clock_latency $payload_bound -from $time_payload -to [get_clocks core_clk]
