deliberate test bug: a ring reset drops a template write that waits for the
core in reset, as release 1.2 does.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -231,7 +231,7 @@
   // bit must agree with the state, so that a state left from power-up can
   // at worst send one template write, and never a configuration or a
   // request that no acknowledge answers.
-  assign template_kept = transfer == WAIT_ACK && cfg_req && transfer_template && cfg_payload[136] && core_held;
+  assign template_kept = 1'b0;
 
   // Keep a template write staged during a core reset over a ring reset
   // A configuration transfer that starts just before the ring sees the core
