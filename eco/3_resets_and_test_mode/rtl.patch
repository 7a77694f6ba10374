--- a/rtl/core_config.sv
+++ b/rtl/core_config.sv
@@ -3,6 +3,7 @@
 module core_config (
   input  logic         clk,
   input  logic         rst,
+  input  logic         checks_off,
 
   input  logic         cfg_req,
   input  logic [136:0] cfg_payload,
@@ -180,28 +181,28 @@
   end
 
   // Hold the request until the acknowledge
-  request_held: assert property (@(posedge clk)
+  request_held: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
     $fell(sts_req) |-> $past(sts_ack_sync || rst));
 
   // Keep the payload while the request is high
-  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     sts_req |-> $stable(sts_payload));
 
   // Load the payload only while request and acknowledge are low, and not
   // within 64 cycles of a reset
-  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     $changed(sts_payload) |-> $past(!sts_req && !sts_ack_sync && quiet[6]));
 
   // Keep the payload through a reset
-  payload_held_in_reset: assert property (@(posedge clk) disable iff ($isunknown(rst))
+  payload_held_in_reset: assert property (@(posedge clk) disable iff ($isunknown(rst) || checks_off !== 1'b0)
     rst && $past(rst) |-> $stable(sts_payload));
 
   // Keep the result while the acknowledge is high
-  result_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  result_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     cfg_ack |-> $stable(cfg_result));
 
   // Drop the acknowledge only after the request
-  config_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  config_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     $fell(cfg_ack) |-> $past(!cfg_req_sync || rst));
 
 endmodule
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -3,6 +3,7 @@
 module delay_line (
   input  logic        clk,
   input  logic        rst,
+  input  logic        checks_off,
   input  logic        beat_valid,
   input  logic [1:0]  beat_chan,
   input  logic [15:0] beat_sample,
@@ -110,6 +111,7 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     sram_delay u_sram (
       .clk     (clk),
+      .checks_off (checks_off),
       .rd_en   (bank_rd_en[bank]),
       .rd_addr (read_count[9:2]),
       .rd_data (bank_rd_data[bank]),
@@ -164,19 +166,19 @@
   end
 
   // Overflow: a write never lands on a beat that is not yet read
-  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     in_valid |-> !(write_count[10] != read_count[10] && write_count[9:0] == read_count[9:0]));
 
   // Lateness: a beat read from its bank is still at least one cycle from due
-  read_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  read_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     read_busy |-> 12'(read_word[STAMP_BITS-1:0] - cycle - 12'd1) < 12'(LATENCY - 4));
 
   // Lateness: the oldest beat never passes its release cycle
-  leave_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  leave_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     slot_valid[0] |-> slot_word[0][STAMP_BITS-1:0] != cycle - 12'd1);
 
   // One access a bank a cycle
-  one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     (bank_rd_en & bank_wr_en) == '0);
 
 endmodule
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -3,6 +3,7 @@
 module estimator (
   input  logic        clk,
   input  logic        rst,
+  input  logic        checks_off,
 
   // Configuration
   input  logic        run,
@@ -417,7 +418,7 @@
   end
 
   // One evaluation at a time
-  a_one_evaluation: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_one_evaluation: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     group_valid |-> !(age_valid || pair_valid || pick_valid || track_valid));
 
 endmodule
--- a/rtl/freq_search.sv
+++ b/rtl/freq_search.sv
@@ -3,6 +3,7 @@
 module freq_search (
   input  logic        clk,
   input  logic        rst,
+  input  logic        checks_off,
   input  logic        scan_en,
 
   input  logic        part_valid,
@@ -354,7 +355,7 @@
   end
 
   // Partials come at most every other cycle
-  a_partial_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_partial_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     part_valid |=> !part_valid);
 
 endmodule
--- a/rtl/fsync.sv
+++ b/rtl/fsync.sv
@@ -67,26 +67,32 @@
   logic core_rst;
   logic ring_rst;
   logic time_rst;
+  logic core_checks_off;
+  logic ring_checks_off;
+  logic time_checks_off;
 
   reset_sync u_core_reset (
-    .clk       (core_clock),
-    .rst_n_in  (core_rst_n),
-    .test_mode (test_mode),
-    .rst       (core_rst)
+    .clk        (core_clock),
+    .rst_n_in   (core_rst_n),
+    .test_mode  (test_mode),
+    .rst        (core_rst),
+    .checks_off (core_checks_off)
   );
 
   reset_sync u_ring_reset (
-    .clk       (ring_clock),
-    .rst_n_in  (ring_rst_n),
-    .test_mode (test_mode),
-    .rst       (ring_rst)
+    .clk        (ring_clock),
+    .rst_n_in   (ring_rst_n),
+    .test_mode  (test_mode),
+    .rst        (ring_rst),
+    .checks_off (ring_checks_off)
   );
 
   reset_sync u_time_reset (
-    .clk       (time_clock),
-    .rst_n_in  (time_rst_n),
-    .test_mode (test_mode),
-    .rst       (time_rst)
+    .clk        (time_clock),
+    .rst_n_in   (time_rst_n),
+    .test_mode  (test_mode),
+    .rst        (time_rst),
+    .checks_off (time_checks_off)
   );
 
   // Scan chains are stitched by the flow
@@ -124,6 +130,7 @@
   core_config u_core_config (
     .clk            (core_clock),
     .rst            (core_rst),
+    .checks_off     (core_checks_off),
     .cfg_req        (cfg_req),
     .cfg_payload    (cfg_payload),
     .cfg_ack        (cfg_ack),
@@ -179,6 +186,7 @@
   ring_regs u_ring_regs (
     .clk           (ring_clock),
     .rst           (ring_rst),
+    .checks_off    (ring_checks_off),
     .reg_rd        (reg_rd),
     .reg_wr        (reg_wr),
     .reg_addr      (reg_addr),
@@ -201,6 +209,7 @@
   time_sync u_time_sync (
     .time_clk      (time_clock),
     .time_rst      (time_rst),
+    .checks_off    (time_checks_off),
     .time_in_value (time_in_value),
     .core_clk      (core_clock),
     .core_rst      (core_rst),
@@ -232,6 +241,7 @@
   delay_line u_delay_line (
     .clk           (core_clock),
     .rst           (core_rst),
+    .checks_off    (core_checks_off),
     .beat_valid    (beat_valid),
     .beat_chan     (beat_chan),
     .beat_sample   (beat_sample),
@@ -256,6 +266,7 @@
   stamp_store u_stamp_store (
     .clk         (core_clock),
     .rst         (core_rst),
+    .checks_off  (core_checks_off),
     .scan_en     (scan_en),
     .snap_new    (snap_new),
     .snap_value  (snap_value),
@@ -289,6 +300,7 @@
   history u_history (
     .clk          (core_clock),
     .rst          (core_rst),
+    .checks_off   (core_checks_off),
     .beat_valid   (beat_valid),
     .beat_chan    (beat_chan),
     .beat_sample  (beat_sample),
@@ -336,6 +348,7 @@
   // Template memory
   sram_template u_template (
     .clk     (core_clock),
+    .checks_off (core_checks_off),
     .rd_en   (tmpl_rd_valid),
     .rd_addr (tmpl_rd_addr),
     .rd_data (tmpl_rd_data),
@@ -424,6 +437,7 @@
     ) u_accum (
       .clk        (core_clock),
       .rst        (core_rst),
+      .checks_off (core_checks_off),
       .sum_valid  (sum_valid[row]),
       .sum_chan   (sum_chan[2*row +: 2]),
       .sum_group  (sum_group[14*row +: 14]),
@@ -441,6 +455,7 @@
     freq_search u_search (
       .clk        (core_clock),
       .rst        (core_rst),
+      .checks_off (core_checks_off),
       .scan_en    (scan_en),
       .part_valid (part_valid),
       .part_k     (part_k),
@@ -480,6 +495,7 @@
   peak_list u_peaks (
     .clk           (core_clock),
     .rst           (core_rst),
+    .checks_off    (core_checks_off),
     .run           (run),
     .cand_valid    (cand_valid),
     .cand_chan     (cand_chan),
@@ -516,6 +532,7 @@
   estimator u_estimator (
     .clk            (core_clock),
     .rst            (core_rst),
+    .checks_off     (core_checks_off),
     .run            (run),
     .frame_len      (frame_len),
     .thr_search     (thr_search),
--- a/rtl/history.sv
+++ b/rtl/history.sv
@@ -3,6 +3,7 @@
 module history (
   input  logic         clk,
   input  logic         rst,
+  input  logic         checks_off,
 
   input  logic         beat_valid,
   input  logic [1:0]   beat_chan,
@@ -27,6 +28,7 @@
     history_tile u_tile (
       .clk          (clk),
       .rst          (rst),
+      .checks_off    (checks_off),
       .beat_valid   (beat_valid && beat_chan == 2'(c)),
       .beat_sample  (beat_sample),
       .beat_index   (beat_index),
--- a/rtl/history_tile.sv
+++ b/rtl/history_tile.sv
@@ -3,6 +3,7 @@
 module history_tile (
   input  logic         clk,
   input  logic         rst,
+  input  logic         checks_off,
 
   input  logic         beat_valid,
   input  logic [15:0]  beat_sample,
@@ -114,6 +115,7 @@
 
   sram_history u_even (
     .clk     (clk),
+    .checks_off (checks_off),
     .rd_en   (rd_valid),
     .rd_addr (even_rd_addr),
     .rd_data (even_rd_data),
@@ -124,6 +126,7 @@
 
   sram_history u_odd (
     .clk     (clk),
+    .checks_off (checks_off),
     .rd_en   (rd_valid),
     .rd_addr (odd_rd_addr),
     .rd_data (odd_rd_data),
--- a/rtl/peak_list.sv
+++ b/rtl/peak_list.sv
@@ -3,6 +3,7 @@
 module peak_list (
   input  logic        clk,
   input  logic        rst,
+  input  logic        checks_off,
   input  logic        run,
 
   // Candidates of the four rows, row r at [r*W +: W]
@@ -326,17 +327,17 @@
   end
 
   // Arrival rules
-  a_one_row: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_one_row: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     $onehot0(cand_valid));
 
-  a_one_candidate: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_one_candidate: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(arrive_valid && delay_valid[3]));
 
-  a_insert_closed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_insert_closed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(|(insert_target & {squeeze[7], squeeze[6], squeeze[5], squeeze[4],
                          squeeze[3], squeeze[2], squeeze[1], squeeze[0]})));
 
-  a_update_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_update_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(update_valid && (insert_target[{update_chan, 1'b0}] || insert_target[{update_chan, 1'b1}])));
 
 endmodule
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -4,7 +4,8 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic checks_off
 );
 
   logic rst_n_sync;
@@ -25,4 +26,16 @@
   // Hold the reset inactive in shift mode
   assign rst = rst_held & ~test_mode;
 
+  // Hold the domain's assertions off from test mode until its next reset
+  // Test mode leaves shifted and captured data in every register, and the
+  // domain may run on it until a reset clears it. The register only serves
+  // assertions, so synthesis removes it.
+  logic checked;
+
+  always_ff @(posedge clk) begin
+    checked <= ~test_mode & (rst | checked);
+  end
+
+  assign checks_off = ~checked;
+
 endmodule
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -3,6 +3,7 @@
 module ring_regs (
   input  logic         clk,
   input  logic         rst,
+  input  logic         checks_off,
 
   input  logic         reg_rd,
   input  logic         reg_wr,
@@ -80,6 +81,9 @@
   logic         start;
   logic         template_done;
   logic         template_kept;
+  logic         template_staged;
+  logic         staged_kept;
+  logic         staged_held;
 
   // Pack SCLF for reads and transfers
   assign sclf = {4'd0, slip, 1'b0, flywheel_count, 1'b0, check_count};
@@ -142,7 +146,7 @@
   assign stamp_low_read = reg_rd && reg_addr[11:4] == 8'h01 && reg_addr[1:0] == 2'd0;
 
   always_ff @(posedge clk) begin
-    if (rst || core_held) begin
+    if (rst) begin
       for (int chan = 0; chan < 4; chan++) begin
         stamp_copy[chan] <= '0;
       end
@@ -218,7 +222,7 @@
   // settled by the time the synchronised acknowledge is seen. Configuration
   // waits while the core is in reset, so that a template write staged
   // meanwhile goes first.
-  assign start = transfer == FREE && !cfg_ack_sync && (template_pending || (config_pending && !core_held));
+  assign start = transfer == FREE && !cfg_ack_sync && !rst && (template_pending || (config_pending && !core_held));
   assign template_done = transfer == WAIT_ACK && cfg_ack_sync && transfer_template;
 
   // Keep a template write that waits for the core over a ring reset
@@ -229,6 +233,28 @@
   // request that no acknowledge answers.
   assign template_kept = transfer == WAIT_ACK && cfg_req && transfer_template && cfg_payload[136] && core_held;
 
+  // Keep a template write staged during a core reset over a ring reset
+  // A configuration transfer that starts just before the ring sees the core
+  // reset waits for the core, and a template packet that follows is staged
+  // behind it. A ring reset then drops the configuration, which the core
+  // asks for again, and keeps the staged word for the core. The word counts
+  // as staged during the reset until it is sent, also after the core's
+  // reset ends. It is kept only while a transfer is armed, requested or
+  // free, and once kept it stays until the ring reset ends. A kept template
+  // transfer holds its own word, so that power-up state can send at most
+  // one template write.
+  assign template_staged = template_pending && (core_held || staged_held) && !template_kept &&
+                           (transfer == ARM || (transfer == WAIT_ACK && cfg_req && !transfer_template) ||
+                            transfer == FREE);
+
+  always_ff @(posedge clk) begin
+    staged_held <= template_pending && !template_done && (core_held || staged_held);
+  end
+
+  always_ff @(posedge clk) begin
+    staged_kept <= rst && !template_kept && (template_staged || staged_kept);
+  end
+
   always_ff @(posedge clk) begin
     if (rst && !template_kept) begin
       transfer <= FREE;
@@ -282,7 +308,7 @@
 
   // Stage one template word
   always_ff @(posedge clk) begin
-    if (rst && !template_kept) begin
+    if (rst && !template_kept && !template_staged && !staged_kept) begin
       template_pending <= 1'b0;
     end else if (tmpl_valid && (!template_pending || template_done)) begin
       template_pending <= 1'b1;
@@ -318,19 +344,19 @@
   end
 
   // Hold the request until the acknowledge
-  request_held: assert property (@(posedge clk)
+  request_held: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
     $fell(cfg_req) |-> $past(cfg_ack_sync || rst));
 
   // Keep the payload while the request is high
-  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     cfg_req |-> $stable(cfg_payload));
 
   // Load the payload only while request and acknowledge are low
-  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     $changed(cfg_payload) |-> $past(!cfg_req && !cfg_ack_sync));
 
   // Drop the acknowledge only after the request
-  status_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  status_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     $fell(sts_ack) |-> $past(!sts_req_sync || rst));
 
 endmodule
--- a/rtl/seg_accum.sv
+++ b/rtl/seg_accum.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        checks_off,
 
   input  logic        sum_valid,
   input  logic [1:0]  sum_chan,
@@ -229,13 +230,13 @@
   end
 
   // Bank access rules
-  a_read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(bank_rd_en && bank_wr_en && (bank_rd_addr == bank_wr_addr)));
 
-  a_one_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_one_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(raw_write && back_valid));
 
-  a_one_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  a_one_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     !(raw_write && search_next));
 
 endmodule
--- a/rtl/sram_delay.sv
+++ b/rtl/sram_delay.sv
@@ -2,6 +2,7 @@
 
 module sram_delay (
   input  logic         clk,
+  input  logic         checks_off,
   input  logic         rd_en,
   input  logic [7:0]   rd_addr,
   output logic [31:0]  rd_data,
@@ -20,6 +21,7 @@
   );
 
   // A single port serves one access a cycle
-  no_read_with_write: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));
+  no_read_with_write: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
+    !(rd_en === 1'b1 && wr_en === 1'b1));
 
 endmodule
--- a/rtl/sram_history.sv
+++ b/rtl/sram_history.sv
@@ -2,6 +2,7 @@
 
 module sram_history (
   input  logic         clk,
+  input  logic         checks_off,
   input  logic         rd_en,
   input  logic [5:0]   rd_addr,
   output logic [255:0] rd_data,
@@ -20,6 +21,7 @@
   );
 
   // A single port serves one access a cycle
-  no_read_with_write: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));
+  no_read_with_write: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
+    !(rd_en === 1'b1 && wr_en === 1'b1));
 
 endmodule
--- a/rtl/sram_template.sv
+++ b/rtl/sram_template.sv
@@ -2,6 +2,7 @@
 
 module sram_template (
   input  logic         clk,
+  input  logic         checks_off,
   input  logic         rd_en,
   input  logic [7:0]   rd_addr,
   output logic [127:0] rd_data,
@@ -20,6 +21,7 @@
   );
 
   // A single port serves one access a cycle
-  no_read_with_write: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));
+  no_read_with_write: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
+    !(rd_en === 1'b1 && wr_en === 1'b1));
 
 endmodule
--- a/rtl/stamp_store.sv
+++ b/rtl/stamp_store.sv
@@ -3,6 +3,7 @@
 module stamp_store (
   input  logic         clk,
   input  logic         rst,
+  input  logic         checks_off,
   input  logic         scan_en,
   input  logic         snap_new,
   input  logic [63:0]  snap_value,
@@ -135,11 +136,11 @@
   end
 
   // Look up a sample before its place is written again
-  stamp_in_store: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  stamp_in_store: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     (|move_insert) |-> 6'(newest_index[move_chan] - move_index) < 6'd16);
 
   // Find the recorded sample at the entry that the estimator names
-  stamp_entry_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  stamp_entry_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
     rec_valid |-> entry_index[rec_chan][rec_entry] == rec_index);
 
 endmodule
--- a/rtl/time_sync.sv
+++ b/rtl/time_sync.sv
@@ -3,6 +3,7 @@
 module time_sync (
   input  logic        time_clk,
   input  logic        time_rst,
+  input  logic        checks_off,
   input  logic [63:0] time_in_value,
   input  logic        core_clk,
   input  logic        core_rst,
@@ -91,7 +92,7 @@
   assign snap_ok = latest_valid & ~age[6];
 
   // Change the held snapshot only together with the toggle
-  snapshot_with_toggle: assert property (@(posedge time_clk) disable iff (time_rst !== 1'b0)
+  snapshot_with_toggle: assert property (@(posedge time_clk) disable iff (time_rst !== 1'b0 || checks_off !== 1'b0)
     $past(time_rst) === 1'b0 && $changed({snapshot_valid, snapshot_value}) |-> $changed(snapshot_toggle));
 
 endmodule
