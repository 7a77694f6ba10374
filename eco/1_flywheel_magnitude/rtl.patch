--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -56,6 +56,7 @@
   logic [15:0] expect_start [4];
   logic [2:0]  last_bin [4];
   logic [6:0]  last_delay [4];
+  logic [17:0] last_mag [4];
 
   // Stage valid bits
   // Stopping the correlator drops an evaluation in progress.
@@ -340,6 +341,7 @@
         expect_start[track_chan] <= track_expect_pair;
         last_bin[track_chan] <= track_bin;
         last_delay[track_chan] <= track_delay;
+        last_mag[track_chan] <= track_mag;
       end else if (flywheel_estimate) begin
         expect_start[track_chan] <= track_expect_next;
       end
@@ -381,6 +383,8 @@
   end
 
   // The estimate word is a port of the block, so it is held low in reset.
+  // A flywheel estimate repeats the bin, delay and magnitude of the channel's
+  // last pair that gave an estimate (ECO 1; release 1.1 sent magnitude 0).
   always_ff @(posedge clk) begin
     if (rst) begin
       est_data <= '0;
@@ -388,7 +392,7 @@
       est_data <= {track_chan, next_state, track_bin, track_delay, track_start, track_mag};
     end else if (track_valid && flywheel_estimate) begin
       est_data <= {track_chan, FLYWHEEL, last_bin[track_chan], last_delay[track_chan],
-                   expect_start[track_chan], 18'd0};
+                   expect_start[track_chan], last_mag[track_chan]};
     end
   end
 
