--- a/rtl/core_config.sv
+++ b/rtl/core_config.sv
@@ -12,6 +12,7 @@
   output logic         sts_req,
   output logic [270:0] sts_payload,
   input  logic         sts_ack,
+  output logic         core_in_reset,
 
   input  logic [7:0]   states,
   input  logic [255:0] stamp_value,
@@ -46,6 +47,7 @@
   logic      sts_ack_sync;
   transfer_t transfer;
   logic      start;
+  logic [6:0] quiet;
 
   // Take a transfer from the ring
   sync_cell #(.WIDTH(1)) u_cfg_req_sync (
@@ -115,6 +117,13 @@
     end
   end
 
+  // Show the ring that the core is in reset
+  // The ring then reads the core's reset state in STATUS and STAMP, and
+  // holds back the configuration until the reset has ended.
+  always_ff @(posedge clk) begin
+    core_in_reset <= rst;
+  end
+
   // Send status snapshots one after another
   sync_cell #(.WIDTH(1)) u_sts_ack_sync (
     .clk (clk),
@@ -122,7 +131,19 @@
     .q   (sts_ack_sync)
   );
 
-  assign start = transfer == FREE && !sts_ack_sync;
+  // Wait 64 cycles after a reset before loading the payload again
+  // The reset drops a request that the ring may not have seen fall yet. The
+  // ring sees it low within three ring cycles (24 ns), so the old payload is
+  // held for longer than that.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      quiet <= '0;
+    end else if (!quiet[6]) begin
+      quiet <= quiet + 7'd1;
+    end
+  end
+
+  assign start = transfer == FREE && !sts_ack_sync && !rst && quiet[6];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -166,9 +187,14 @@
   payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     sts_req |-> $stable(sts_payload));
 
-  // Load the payload only while request and acknowledge are low
+  // Load the payload only while request and acknowledge are low, and not
+  // within 64 cycles of a reset
   payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    $changed(sts_payload) |-> $past(!sts_req && !sts_ack_sync));
+    $changed(sts_payload) |-> $past(!sts_req && !sts_ack_sync && quiet[6]));
+
+  // Keep the payload through a reset
+  payload_held_in_reset: assert property (@(posedge clk) disable iff ($isunknown(rst))
+    rst && $past(rst) |-> $stable(sts_payload));
 
   // Keep the result while the acknowledge is high
   result_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -41,6 +41,7 @@
   // Stamp record
   output logic        rec_valid,
   output logic [1:0]  rec_chan,
+  output logic [1:0]  rec_entry,
   output logic [5:0]  rec_index
 );
 
@@ -184,6 +185,7 @@
   logic        pick_miss;
   logic        pick_hold_end;
   logic [15:0] pick_expect_next;
+  logic [1:0]  pick_entry_a;
   logic [5:0]  pick_index_a;
   logic [15:0] pick_later;
   logic [2:0]  pick_bin;
@@ -206,6 +208,7 @@
       pick_miss <= pair_miss;
       pick_hold_end <= pair_hold_end;
       pick_expect_next <= pair_expect_next;
+      pick_entry_a <= pair_a;
       pick_index_a <= index_a[5:0];
       pick_later <= pair_delay[6] ? index_a : index_b;
       pick_bin <= view_a_bin[3*pair_a +: 3];
@@ -226,6 +229,7 @@
   logic        track_miss;
   logic        track_hold_end;
   logic [15:0] track_expect_next;
+  logic [1:0]  track_entry_a;
   logic [5:0]  track_index_a;
   logic [15:0] track_later;
   logic [2:0]  track_bin;
@@ -245,6 +249,7 @@
       track_miss <= pick_miss;
       track_hold_end <= pick_hold_end;
       track_expect_next <= pick_expect_next;
+      track_entry_a <= pick_entry_a;
       track_index_a <= pick_index_a;
       track_later <= pick_later;
       track_bin <= pick_bin;
@@ -399,6 +404,7 @@
   always_ff @(posedge clk) begin
     if (track_valid && pair_estimate) begin
       rec_chan <= track_chan;
+      rec_entry <= track_entry_a;
       rec_index <= track_index_a;
     end
   end
--- a/rtl/fsync.sv
+++ b/rtl/fsync.sv
@@ -112,6 +112,7 @@
   logic         sts_req;
   logic [270:0] sts_payload;
   logic         sts_ack;
+  logic         core_in_reset;
 
   logic [7:0]   states;
   logic [255:0] stamp_value;
@@ -130,6 +131,7 @@
     .sts_req        (sts_req),
     .sts_payload    (sts_payload),
     .sts_ack        (sts_ack),
+    .core_in_reset  (core_in_reset),
     .states         (states),
     .stamp_value    (stamp_value),
     .stamp_ok       (stamp_ok),
@@ -175,23 +177,24 @@
   );
 
   ring_regs u_ring_regs (
-    .clk         (ring_clock),
-    .rst         (ring_rst),
-    .reg_rd      (reg_rd),
-    .reg_wr      (reg_wr),
-    .reg_addr    (reg_addr),
-    .reg_wdata   (reg_wdata),
-    .reg_rdata   (reg_rdata),
-    .tmpl_valid  (tmpl_valid),
-    .tmpl_addr   (tmpl_addr),
-    .tmpl_data   (tmpl_data),
-    .cfg_req     (cfg_req),
-    .cfg_payload (cfg_payload),
-    .cfg_ack     (cfg_ack),
-    .cfg_result  (cfg_result),
-    .sts_req     (sts_req),
-    .sts_payload (sts_payload),
-    .sts_ack     (sts_ack)
+    .clk           (ring_clock),
+    .rst           (ring_rst),
+    .reg_rd        (reg_rd),
+    .reg_wr        (reg_wr),
+    .reg_addr      (reg_addr),
+    .reg_wdata     (reg_wdata),
+    .reg_rdata     (reg_rdata),
+    .tmpl_valid    (tmpl_valid),
+    .tmpl_addr     (tmpl_addr),
+    .tmpl_data     (tmpl_data),
+    .cfg_req       (cfg_req),
+    .cfg_payload   (cfg_payload),
+    .cfg_ack       (cfg_ack),
+    .cfg_result    (cfg_result),
+    .sts_req       (sts_req),
+    .sts_payload   (sts_payload),
+    .sts_ack       (sts_ack),
+    .core_in_reset (core_in_reset)
   );
 
   // Station time
@@ -239,9 +242,16 @@
   );
 
   // Stamp store
-  logic       rec_valid;
-  logic [1:0] rec_chan;
-  logic [5:0] rec_index;
+  logic        rec_valid;
+  logic [1:0]  rec_chan;
+  logic [1:0]  rec_entry;
+  logic [5:0]  rec_index;
+  logic [3:0]  move_insert;
+  logic [3:0]  move_close;
+  logic [15:0] move_stays;
+  logic [11:0] move_hole;
+  logic [1:0]  move_chan;
+  logic [5:0]  move_index;
 
   stamp_store u_stamp_store (
     .clk         (core_clock),
@@ -253,8 +263,15 @@
     .beat_valid  (beat_valid),
     .beat_chan   (beat_chan),
     .beat_index  (beat_index[5:0]),
+    .move_insert (move_insert),
+    .move_close  (move_close),
+    .move_stays  (move_stays),
+    .move_hole   (move_hole),
+    .move_chan   (move_chan),
+    .move_index  (move_index),
     .rec_valid   (rec_valid),
     .rec_chan    (rec_chan),
+    .rec_entry   (rec_entry),
     .rec_index   (rec_index),
     .stamp_value (stamp_value),
     .stamp_ok    (stamp_ok)
@@ -487,7 +504,13 @@
     .view_a_index  (view_a_index),
     .view_b_valid  (view_b_valid),
     .view_b_mag    (view_b_mag),
-    .view_b_index  (view_b_index)
+    .view_b_index  (view_b_index),
+    .move_insert   (move_insert),
+    .move_close    (move_close),
+    .move_stays    (move_stays),
+    .move_hole     (move_hole),
+    .move_chan     (move_chan),
+    .move_index    (move_index)
   );
 
   estimator u_estimator (
@@ -521,6 +544,7 @@
     .states         (states),
     .rec_valid      (rec_valid),
     .rec_chan       (rec_chan),
+    .rec_entry      (rec_entry),
     .rec_index      (rec_index)
   );
 
--- a/rtl/peak_list.sv
+++ b/rtl/peak_list.sv
@@ -37,7 +37,15 @@
   output logic [63:0] view_a_index,
   output logic [3:0]  view_b_valid,
   output logic [71:0] view_b_mag,
-  output logic [63:0] view_b_index
+  output logic [63:0] view_b_index,
+
+  // Moves of the pilot A lists, a cycle late, for the stamp store
+  output logic [3:0]  move_insert,
+  output logic [3:0]  move_close,
+  output logic [15:0] move_stays,
+  output logic [11:0] move_hole,
+  output logic [1:0]  move_chan,
+  output logic [5:0]  move_index
 );
 
   // Merge the rows
@@ -266,6 +274,27 @@
     end
   end
 
+  // Report the moves of the pilot A lists
+  // The stamp store repeats them on the stamps of the entries. The conditions
+  // follow the priority of the list update above.
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      logic held;
+      held = rst || !run || (update_valid && (update_chan == 2'(c)));
+      move_insert[c] <= !held && insert_target[2*c];
+      move_close[c] <= !held && !insert_target[2*c] && squeeze[2*c];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      move_stays[4*c +: 4] <= stays[2*c];
+      move_hole[3*c +: 3] <= hole_above[2*c][2:0];
+    end
+    move_chan <= insert_chan;
+    move_index <= insert_index[5:0];
+  end
+
   // Group completion
   // Pilot B of row 3 is the last of a group's eight candidates.
   always_ff @(posedge clk) begin
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -20,7 +20,8 @@
 
   input  logic         sts_req,
   input  logic [270:0] sts_payload,
-  output logic         sts_ack
+  output logic         sts_ack,
+  input  logic         core_in_reset
 );
 
   localparam logic [11:0] ADDR_CTRL        = 12'h000;
@@ -65,6 +66,7 @@
   logic [1:0]  stamp_chan;
   logic        sts_req_sync;
   logic        sts_take;
+  logic        core_held;
 
   // Transfers to the core
   logic         cfg_ack_sync;
@@ -77,6 +79,7 @@
   logic [127:0] staged_data;
   logic         start;
   logic         template_done;
+  logic         template_kept;
 
   // Pack SCLF for reads and transfers
   assign sclf = {4'd0, slip, 1'b0, flywheel_count, 1'b0, check_count};
@@ -139,7 +142,7 @@
   assign stamp_low_read = reg_rd && reg_addr[11:4] == 8'h01 && reg_addr[1:0] == 2'd0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || core_held) begin
       for (int chan = 0; chan < 4; chan++) begin
         stamp_copy[chan] <= '0;
       end
@@ -148,6 +151,13 @@
     end
   end
 
+  // Follow the core's reset
+  sync_cell #(.WIDTH(1)) u_core_reset_sync (
+    .clk (clk),
+    .d   (core_in_reset),
+    .q   (core_held)
+  );
+
   // Take status snapshots from the core
   sync_cell #(.WIDTH(1)) u_sts_req_sync (
     .clk (clk),
@@ -155,7 +165,7 @@
     .q   (sts_req_sync)
   );
 
-  assign sts_take = sts_req_sync && !sts_ack;
+  assign sts_take = sts_req_sync && !sts_ack && !core_held;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -167,8 +177,9 @@
     end
   end
 
+  // Show the core's reset state while the core is in reset
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || core_held) begin
       core_run <= 1'b0;
       core_loaded <= 1'b0;
       time_valid <= 1'b0;
@@ -204,12 +215,22 @@
 
   // Run the four-phase transfer, a pending template first
   // The core sets its result a cycle before its acknowledge, so the result is
-  // settled by the time the synchronised acknowledge is seen.
-  assign start = transfer == FREE && !cfg_ack_sync && (template_pending || config_pending);
+  // settled by the time the synchronised acknowledge is seen. Configuration
+  // waits while the core is in reset, so that a template write staged
+  // meanwhile goes first.
+  assign start = transfer == FREE && !cfg_ack_sync && (template_pending || (config_pending && !core_held));
   assign template_done = transfer == WAIT_ACK && cfg_ack_sync && transfer_template;
 
+  // Keep a template write that waits for the core over a ring reset
+  // The core in reset has not taken it, so it is still sent afterwards. A
+  // ring reset keeps nothing else. The request and the payload's template
+  // bit must agree with the state, so that a state left from power-up can
+  // at worst send one template write, and never a configuration or a
+  // request that no acknowledge answers.
+  assign template_kept = transfer == WAIT_ACK && cfg_req && transfer_template && cfg_payload[136] && core_held;
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && !template_kept) begin
       transfer <= FREE;
       cfg_req <= 1'b0;
       transfer_template <= 1'b0;
@@ -261,7 +282,7 @@
 
   // Stage one template word
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && !template_kept) begin
       template_pending <= 1'b0;
     end else if (tmpl_valid && (!template_pending || template_done)) begin
       template_pending <= 1'b1;
--- a/rtl/stamp_store.sv
+++ b/rtl/stamp_store.sv
@@ -10,54 +10,40 @@
   input  logic         beat_valid,
   input  logic [1:0]   beat_chan,
   input  logic [5:0]   beat_index,
+
+  // Moves of the pilot A lists, a cycle after the lists made them
+  input  logic [3:0]   move_insert,
+  input  logic [3:0]   move_close,
+  input  logic [15:0]  move_stays,
+  input  logic [11:0]  move_hole,
+  input  logic [1:0]   move_chan,
+  input  logic [5:0]   move_index,
+
   input  logic         rec_valid,
   input  logic [1:0]   rec_chan,
+  input  logic [1:0]   rec_entry,
   input  logic [5:0]   rec_index,
   output logic [255:0] stamp_value,
   output logic [3:0]   stamp_ok
 );
 
-  logic [63:0] snapshot_table [32];
-  logic [4:0]  newest_tag;
-  logic [5:0]  sample_entry [256];
+  logic [63:0] newest_value;
   logic        accepted_ok;
+  logic [64:0] sample_stamp [64];
 
-  logic        lookup_valid;
-  logic [1:0]  lookup_chan;
-  logic [4:0]  lookup_tag;
-  logic        lookup_ok;
-
-  // Keep the last 32 snapshots
-  logic [4:0] write_tag;
-  assign write_tag = newest_tag + 5'd1;
-  for (genvar e = 0; e < 32; e++) begin : g_table
-    logic gclk;
-    clock_gate u_gate (
-      .clk         (clk),
-      .enable      (snap_new && write_tag == 5'(e)),
-      .test_enable (scan_en),
-      .gclk        (gclk)
-    );
-    logic [63:0] stored;
-    always_ff @(posedge gclk) begin
-      stored <= snap_value;
-    end
-    assign snapshot_table[e] = stored;
-  end
+  logic [64:0] entry_stamp [4][4];
+  logic [5:0]  entry_index [4][4];
+  logic [64:0] insert_stamp;
 
+  // Hold the newest snapshot
   always_ff @(posedge clk) begin
-    if (rst) begin
-      newest_tag <= '0;
-    end else if (snap_new) begin
-      newest_tag <= newest_tag + 5'd1;
+    if (snap_new) begin
+      newest_value <= snap_value;
     end
   end
 
-  // Tag each accepted sample with the newest snapshot
-
-  // A beat arrives two edges after the port took it. The tag then names the
-  // newest snapshot held at that edge, and validity is delayed one cycle to
-  // match it.
+  // A beat arrives two edges after the port took it. It takes the snapshot
+  // held at that edge, and validity is delayed one cycle to match it.
   always_ff @(posedge clk) begin
     if (rst) begin
       accepted_ok <= 1'b0;
@@ -66,50 +52,94 @@
     end
   end
 
+  // Keep the stamps of each channel's last 16 samples
+  // A candidate enters its list at most 11 samples of its channel after its
+  // last sample, so 16 places are enough at any sample rate.
   for (genvar c = 0; c < 4; c++) begin : g_chan
-    for (genvar e = 0; e < 64; e++) begin : g_entry
+    for (genvar e = 0; e < 16; e++) begin : g_entry
       logic gclk;
       clock_gate u_gate (
         .clk         (clk),
-        .enable      (beat_valid && beat_chan == 2'(c) && beat_index == 6'(e)),
+        .enable      (beat_valid && beat_chan == 2'(c) && beat_index[3:0] == 4'(e)),
         .test_enable (scan_en),
         .gclk        (gclk)
       );
-      logic [5:0] stored;
+      logic [64:0] stored;
       always_ff @(posedge gclk) begin
-        stored <= {newest_tag, accepted_ok};
+        stored <= {accepted_ok, newest_value};
       end
-      assign sample_entry[64*c+e] = stored;
+      assign sample_stamp[16*c+e] = stored;
     end
   end
 
-  // Look up the tag of the recorded sample
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      lookup_valid <= 1'b0;
-    end else begin
-      lookup_valid <= rec_valid;
-    end
-  end
+  // Look up the stamp of an inserted pilot A candidate
+  assign insert_stamp = sample_stamp[{move_chan, move_index[3:0]}];
 
-  always_ff @(posedge clk) begin
-    lookup_chan <= rec_chan;
-    {lookup_tag, lookup_ok} <= sample_entry[{rec_chan, rec_index}];
+  // Move the stamps with the pilot A lists
+  // Each list's entries carry the stamp of their last sample. The moves
+  // repeat the list's insertions and hole closing one cycle later, so the
+  // stamps stand at the same places as the candidates.
+  for (genvar c = 0; c < 4; c++) begin : g_list
+    logic [3:0] stays;
+    logic [2:0] hole;
+    assign stays = move_stays[4*c +: 4];
+    assign hole = move_hole[3*c +: 3];
+
+    always_ff @(posedge clk) begin
+      if (move_insert[c]) begin
+        if (!stays[0]) begin
+          entry_stamp[c][0] <= insert_stamp;
+          entry_index[c][0] <= move_index;
+        end
+        for (int i = 1; i < 4; i++) begin
+          if (stays[i-1] && !stays[i]) begin
+            entry_stamp[c][i] <= insert_stamp;
+            entry_index[c][i] <= move_index;
+          end else if (!stays[i-1]) begin
+            entry_stamp[c][i] <= entry_stamp[c][i-1];
+            entry_index[c][i] <= entry_index[c][i-1];
+          end
+        end
+      end else if (move_close[c]) begin
+        for (int i = 0; i < 3; i++) begin
+          if (hole[i]) begin
+            entry_stamp[c][i] <= entry_stamp[c][i+1];
+            entry_index[c][i] <= entry_index[c][i+1];
+          end
+        end
+      end
+    end
   end
 
-  // Latch the stamp of the channel
+  // Latch the stamp of the declared pair's pilot A
   always_ff @(posedge clk) begin
     if (rst) begin
       stamp_value <= '0;
       stamp_ok <= '0;
-    end else if (lookup_valid) begin
+    end else if (rec_valid) begin
       for (int c = 0; c < 4; c++) begin
-        if (lookup_chan == 2'(c)) begin
-          stamp_value[64*c +: 64] <= snapshot_table[lookup_tag];
-          stamp_ok[c] <= lookup_ok;
+        if (rec_chan == 2'(c)) begin
+          {stamp_ok[c], stamp_value[64*c +: 64]} <= entry_stamp[c][rec_entry];
         end
       end
     end
   end
 
+  // Track each channel's newest sample for the depth check
+  logic [5:0] newest_index [4];
+
+  always_ff @(posedge clk) begin
+    if (beat_valid) begin
+      newest_index[beat_chan] <= beat_index;
+    end
+  end
+
+  // Look up a sample before its place is written again
+  stamp_in_store: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    (|move_insert) |-> 6'(newest_index[move_chan] - move_index) < 6'd16);
+
+  // Find the recorded sample at the entry that the estimator names
+  stamp_entry_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    rec_valid |-> entry_index[rec_chan][rec_entry] == rec_index);
+
 endmodule
