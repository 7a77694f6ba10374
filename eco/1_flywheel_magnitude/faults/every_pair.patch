deliberate test bug: the magnitude register is written on every declared pair,
including a pair out of window that lock or flywheel ignores, while the bin and
delay are still written only for a pair that gives an estimate.

--- a/build/eco1/rtl/estimator.sv
+++ b/build/eco1/rtl/estimator.sv
@@ -341,10 +341,12 @@
         expect_start[track_chan] <= track_expect_pair;
         last_bin[track_chan] <= track_bin;
         last_delay[track_chan] <= track_delay;
-        last_mag[track_chan] <= track_mag;
       end else if (flywheel_estimate) begin
         expect_start[track_chan] <= track_expect_next;
       end
+      if (track_found) begin
+        last_mag[track_chan] <= track_mag;
+      end
       for (int c = 0; c < 4; c++) begin
         if (track_found && track_chan == 2'(c)) begin
           hold_index[16*c +: 16] <= track_later;
