deliberate test bug: the ring starts a configuration transfer while the core is
in reset, so it can reach the core ahead of a template write staged meanwhile.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -222,7 +222,7 @@
   // settled by the time the synchronised acknowledge is seen. Configuration
   // waits while the core is in reset, so that a template write staged
   // meanwhile goes first.
-  assign start = transfer == FREE && !cfg_ack_sync && !rst && (template_pending || (config_pending && !core_held));
+  assign start = transfer == FREE && !cfg_ack_sync && !rst && (template_pending || config_pending);
   assign template_done = transfer == WAIT_ACK && cfg_ack_sync && transfer_template;
 
   // Keep a template write that waits for the core over a ring reset
