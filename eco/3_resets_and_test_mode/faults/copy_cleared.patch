deliberate test bug: the ring clears the STAMP copy while it sees the core in
reset, so words 1 to 3 of a copy taken before a core reset read 0, as
release 1.3 does.

--- a/build/eco3/rtl/ring_regs.sv
+++ b/build/eco3/rtl/ring_regs.sv
@@ -146,7 +146,7 @@
   assign stamp_low_read = reg_rd && reg_addr[11:4] == 8'h01 && reg_addr[1:0] == 2'd0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || core_held) begin
       for (int chan = 0; chan < 4; chan++) begin
         stamp_copy[chan] <= '0;
       end
