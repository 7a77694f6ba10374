deliberate test bug: the ring keeps the core's last status while the core is
in reset, so STATUS and STAMP show the values from before the reset.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -183,7 +183,7 @@
 
   // Show the core's reset state while the core is in reset
   always_ff @(posedge clk) begin
-    if (rst || core_held) begin
+    if (rst) begin
       core_run <= 1'b0;
       core_loaded <= 1'b0;
       time_valid <= 1'b0;
