deliberate test bug: a ring reset during a core reset drops a template write
staged behind a configuration transfer, as release 1.3 does.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -308,7 +308,7 @@
 
   // Stage one template word
   always_ff @(posedge clk) begin
-    if (rst && !template_kept && !template_staged && !staged_kept) begin
+    if (rst && !template_kept) begin
       template_pending <= 1'b0;
     end else if (tmpl_valid && (!template_pending || template_done)) begin
       template_pending <= 1'b1;
