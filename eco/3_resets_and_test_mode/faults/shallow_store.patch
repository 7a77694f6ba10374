deliberate test bug: the stamp store keeps the stamps of each channel's last
eight samples, fewer than a candidate may need before it enters its list.

--- a/build/eco3/rtl/stamp_store.sv
+++ b/build/eco3/rtl/stamp_store.sv
@@ -58,10 +58,13 @@
   // last sample, so 16 places are enough at any sample rate.
   for (genvar c = 0; c < 4; c++) begin : g_chan
     for (genvar e = 0; e < 16; e++) begin : g_entry
+      if (e >= 8) begin : g_unused
+        assign sample_stamp[16*c+e] = sample_stamp[16*c+e-8];
+      end else begin : g_used
       logic gclk;
       clock_gate u_gate (
         .clk         (clk),
-        .enable      (beat_valid && beat_chan == 2'(c) && beat_index[3:0] == 4'(e)),
+        .enable      (beat_valid && beat_chan == 2'(c) && beat_index[2:0] == 3'(e)),
         .test_enable (scan_en),
         .gclk        (gclk)
       );
@@ -70,6 +73,7 @@
         stored <= {accepted_ok, newest_value};
       end
       assign sample_stamp[16*c+e] = stored;
+      end
     end
   end
 
