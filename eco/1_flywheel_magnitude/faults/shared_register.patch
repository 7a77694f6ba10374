deliberate test bug: one magnitude register shared by all channels.
The flywheel estimate of a channel then carries the magnitude of the last pair
estimate of any channel.

--- a/build/eco1/rtl/estimator.sv
+++ b/build/eco1/rtl/estimator.sv
@@ -56,7 +56,7 @@
   logic [15:0] expect_start [4];
   logic [2:0]  last_bin [4];
   logic [6:0]  last_delay [4];
-  logic [17:0] last_mag [4];
+  logic [17:0] last_mag;
 
   // Stage valid bits
   // Stopping the correlator drops an evaluation in progress.
@@ -341,7 +341,7 @@
         expect_start[track_chan] <= track_expect_pair;
         last_bin[track_chan] <= track_bin;
         last_delay[track_chan] <= track_delay;
-        last_mag[track_chan] <= track_mag;
+        last_mag <= track_mag;
       end else if (flywheel_estimate) begin
         expect_start[track_chan] <= track_expect_next;
       end
@@ -392,7 +392,7 @@
       est_data <= {track_chan, next_state, track_bin, track_delay, track_start, track_mag};
     end else if (track_valid && flywheel_estimate) begin
       est_data <= {track_chan, FLYWHEEL, last_bin[track_chan], last_delay[track_chan],
-                   expect_start[track_chan], last_mag[track_chan]};
+                   expect_start[track_chan], last_mag};
     end
   end
 
