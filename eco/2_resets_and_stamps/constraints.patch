--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -100,7 +100,7 @@
 # bound.
 # ring_clk to core_clk is asynchronous: request and payload cross through sync_cell and the handshake.
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
-# core_clk to ring_clk is asynchronous: acknowledge and status cross through sync_cell and the handshake.
+# core_clk to ring_clk is asynchronous: acknowledge, status and the core's reset level cross through sync_cell and the handshake.
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
 # time_clk to core_clk is asynchronous: the snapshot toggle crosses through sync_cell.
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks time_clk] -to [get_clocks core_clk]
@@ -121,7 +121,7 @@
 set time_payload [get_cells {u_time_sync.snapshot_value* u_time_sync.snapshot_valid*}]
 # cfg_payload (ring) is held from one ring cycle before cfg_req rises until cfg_ack returns; core_config takes it after u_cfg_req_sync.
 set_max_delay -ignore_clock_latency $payload_bound -from $cfg_payload -to [get_clocks core_clk]
-# sts_payload (core) is held from one core cycle before sts_req rises until sts_ack returns; ring_regs takes it after u_sts_req_sync.
+# sts_payload (core) is held from one core cycle before sts_req rises until sts_ack returns, and for 64 core cycles after a core reset drops sts_req; ring_regs takes it after u_sts_req_sync.
 set_max_delay -ignore_clock_latency $payload_bound -from $sts_payload -to [get_clocks ring_clk]
 # The station time snapshot changes only with its toggle; the core takes it three cycles after u_toggle_sync's first stage sees the change.
 set_max_delay -ignore_clock_latency $payload_bound -from $time_payload -to [get_clocks core_clk]
