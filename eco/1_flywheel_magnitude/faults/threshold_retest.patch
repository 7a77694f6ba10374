deliberate test bug: a flywheel estimate carries the kept magnitude only while
it still passes the current THR_LOCK, and 0 once a raised threshold would
refuse it.

--- a/build/eco1/rtl/estimator.sv
+++ b/build/eco1/rtl/estimator.sv
@@ -392,7 +392,8 @@
       est_data <= {track_chan, next_state, track_bin, track_delay, track_start, track_mag};
     end else if (track_valid && flywheel_estimate) begin
       est_data <= {track_chan, FLYWHEEL, last_bin[track_chan], last_delay[track_chan],
-                   expect_start[track_chan], last_mag[track_chan]};
+                   expect_start[track_chan],
+                   (last_mag[track_chan] >= {thr_lock, 2'b00}) ? last_mag[track_chan] : 18'd0};
     end
   end
 
