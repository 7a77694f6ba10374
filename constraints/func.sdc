# fsync, functional mode (func).
#
# Units are the ASAP7 libraries': ps and fF. The figures come from
# signoff/fsync.limits.toml, which gives them in ns.
# Read by synthesis, by every stage of the flow and by sign-off.
#
# Contents, by clock and interface:
#   1. clocks              core_clk, ring_clk, time_clk
#   2. mode                test_mode, scan_en and scan_clk held low
#   3. port environment    drivers, loads, derates
#   4. core_clk ports      smp_in_* (west), smp_out_* and est_* (east)
#   5. ring_clk ports      ring_in_*, ring_out_* (north)
#   6. time_clk ports      time_in_value (north)
#   7. resets              core_rst_n, ring_rst_n, time_rst_n (asynchronous)
#   8. scan ports          scan_in, scan_out (south), unused in this mode
#   9. clock crossings     core/ring and core/time, bounded, hold cut
#  10. named crossings     payloads and snapshots of the RTL (marked section)

# ---------------------------------------------------------------------------
# 1. Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
# ---------------------------------------------------------------------------
set core_period 909.0
set ring_period 8000.0
set time_period 10000.0
set hold_margin 8.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name time_clk -period $time_period [get_ports time_clk]

# 3% rounded up to 0.1 ps (27.3 ps on core_clk, as the limits give it)
foreach {clock period} [list core_clk $core_period ring_clk $ring_period time_clk $time_period] {
    set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0 - 1e-6) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}

# ---------------------------------------------------------------------------
# 2. Mode.
# ---------------------------------------------------------------------------
# Functional use holds test_mode low, so each clock_mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional use parks scan_clk low: each glitch-free clock_mux (an OA222 with a consensus term) keeps an arc from it otherwise.
set_case_analysis 0 [get_ports scan_clk]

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

# Port budgets count from the mean clock arrival at the registers (before the
# clock tree this is the clock itself).
# Load the sign-off port-budget helper unless the session has it already
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SDC_HELPER_DIR) sdc.tcl]
}

# ---------------------------------------------------------------------------
# 4. core_clk ports. Samples arrive 360 ps after core_clk; samples out and
#    estimates leave 410 ps before the neighbour's edge.
# ---------------------------------------------------------------------------
set core_io [at_mean_arrival core_clk]
set core_in  [get_ports {smp_in_valid smp_in_chan* smp_in_i* smp_in_q*}]
set core_out [get_ports {smp_out_valid smp_out_chan* smp_out_i* smp_out_q* est_valid est_data*}]
set_input_delay  {*}$core_io -max 360.0 $core_in
set_input_delay  {*}$core_io -min 0.0   $core_in
set_output_delay {*}$core_io -max 410.0 $core_out
set_output_delay {*}$core_io -min 0.0   $core_out

# ---------------------------------------------------------------------------
# 5. ring_clk ports: the register ring, 3.6 ns each way.
# ---------------------------------------------------------------------------
set ring_io [at_mean_arrival ring_clk]
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_io -max 3600.0 $ring_in
set_input_delay  {*}$ring_io -min 0.0    $ring_in
set_output_delay {*}$ring_io -max 3600.0 $ring_out
set_output_delay {*}$ring_io -min 0.0    $ring_out

# ---------------------------------------------------------------------------
# 6. time_clk ports: station time, 4 ns after time_clk.
# ---------------------------------------------------------------------------
set time_io [at_mean_arrival time_clk]
set time_in [get_ports {time_in_value*}]
set_input_delay {*}$time_io -max 4000.0 $time_in
set_input_delay {*}$time_io -min 0.0    $time_in

# ---------------------------------------------------------------------------
# 7. Resets. Each *_rst_n is asynchronous and enters its domain only through
#    the two-stage synchroniser of reset_sync; the bound is one period of
#    that domain, so the synchroniser keeps its full resolution time.
# ---------------------------------------------------------------------------
# core_rst_n is asynchronous; it reaches only reset_sync's first stage in the core domain.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# ring_rst_n is asynchronous; it reaches only reset_sync's first stage in the ring domain.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# time_rst_n is asynchronous; it reaches only reset_sync's first stage in the time domain.
set_max_delay -ignore_clock_latency $time_period -from [get_ports time_rst_n]
# Hold means nothing for an asynchronous reset pin; its synchroniser absorbs any arrival.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n time_rst_n}]

# ---------------------------------------------------------------------------
# 8. Scan ports. With scan_en low the chains do not shift, so scan_in reaches
#    only deselected SI pins and scan_out carries no functional data; the
#    shift mode gives them their budgets. Here they are bounded by one scan
#    period so that nothing is left untimed.
# ---------------------------------------------------------------------------
set scan_period 5000.0
# scan_in feeds only SI pins, which scan_en = 0 deselects in functional use; bounded, not budgeted.
set_max_delay $scan_period -from [get_ports scan_in*]
# scan_out carries only the last flop of each chain, which has no functional reader outside; bounded, not budgeted.
set_max_delay $scan_period -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# 9. Clock crossings. core_clk, ring_clk and time_clk are asynchronous to
#    each other. Every crossing ends in a sync_cell first stage or in a
#    payload register that a synchronised handshake qualifies. The bound of
#    one core period holds the synchroniser inputs; the payloads get their
#    own bound in section 10. Hold between unrelated clocks is meaningless.
# ---------------------------------------------------------------------------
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

# ---------------------------------------------------------------------------
# 10. Named crossings: held payloads and snapshots.
#    >>> DESIGN-SPECIFIC SECTION, written against the RTL's register names
#    >>> (rtl/ring_regs.sv, rtl/core_config.sv, rtl/time_sync.sv). Revisit it
#    >>> whenever those payloads are renamed or another crossing is added.
#    A held payload is loaded before its request (or toggle) changes and
#    stays until the acknowledge has crossed back; the receiver takes it at
#    least two of its own cycles after the request reaches the synchroniser.
#    Two core periods bound each payload, which keeps it settled before the
#    earliest take on either side.
# ---------------------------------------------------------------------------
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
