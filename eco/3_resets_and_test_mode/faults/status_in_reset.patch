deliberate test bug: the core loads its status payload while in reset and right
after it, so the ring can take a payload that is changing.

--- a/build/eco3/rtl/core_config.sv
+++ b/build/eco3/rtl/core_config.sv
@@ -144,7 +144,7 @@
     end
   end
 
-  assign start = transfer == FREE && !sts_ack_sync && !rst && quiet[6];
+  assign start = transfer == FREE && !sts_ack_sync;
 
   always_ff @(posedge clk) begin
     if (rst) begin
