deliberate test bug: a template word staged during a core reset is kept over a
ring reset only while the ring still sees the core in reset, so a ring reset
just after the core's reset ends loses it.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -243,7 +243,7 @@
   // free, and once kept it stays until the ring reset ends. A kept template
   // transfer holds its own word, so that power-up state can send at most
   // one template write.
-  assign template_staged = template_pending && (core_held || staged_held) && !template_kept &&
+  assign template_staged = template_pending && core_held && !template_kept &&
                            (transfer == ARM || (transfer == WAIT_ACK && cfg_req && !transfer_template) ||
                             transfer == FREE);
 
