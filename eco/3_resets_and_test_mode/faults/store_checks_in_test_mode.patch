deliberate test bug: the stamp store's place check stays on in test mode and
until the next reset, as release 1.3's does.

--- a/build/eco3/rtl/stamp_store.sv
+++ b/build/eco3/rtl/stamp_store.sv
@@ -136,7 +136,7 @@
   end
 
   // Look up a sample before its place is written again
-  stamp_in_store: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_off !== 1'b0)
+  stamp_in_store: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     (|move_insert) |-> 6'(newest_index[move_chan] - move_index) < 6'd16);
 
   // Find the recorded sample at the entry that the estimator names
