deliberate test bug: the kept magnitude is pilot B's, not pilot A's, so a
flywheel estimate differs from the estimate of the pair that set it in bits
17:0 while the bin and delay still match.

--- a/build/eco1/rtl/estimator.sv
+++ b/build/eco1/rtl/estimator.sv
@@ -188,6 +188,7 @@
   logic [15:0] pick_later;
   logic [2:0]  pick_bin;
   logic [17:0] pick_mag;
+  logic [17:0] pick_mag_b;
   logic [15:0] pick_start;
   logic [15:0] pick_offset;
   logic [15:0] pick_expect_pair;
@@ -210,6 +211,7 @@
       pick_later <= pair_delay[6] ? index_a : index_b;
       pick_bin <= view_a_bin[3*pair_a +: 3];
       pick_mag <= view_a_mag[18*pair_a +: 18];
+      pick_mag_b <= view_b_mag[18*pair_b +: 18];
       pick_start <= index_a - 16'd255;
       pick_offset <= index_a - pair_expect_end;
       pick_expect_pair <= index_a + pair_advance;
@@ -230,6 +232,7 @@
   logic [15:0] track_later;
   logic [2:0]  track_bin;
   logic [17:0] track_mag;
+  logic [17:0] track_mag_b;
   logic [15:0] track_start;
   logic [15:0] track_expect_pair;
 
@@ -249,6 +252,7 @@
       track_later <= pick_later;
       track_bin <= pick_bin;
       track_mag <= pick_mag;
+      track_mag_b <= pick_mag_b;
       track_start <= pick_start;
       track_expect_pair <= pick_expect_pair;
     end
@@ -341,7 +345,7 @@
         expect_start[track_chan] <= track_expect_pair;
         last_bin[track_chan] <= track_bin;
         last_delay[track_chan] <= track_delay;
-        last_mag[track_chan] <= track_mag;
+        last_mag[track_chan] <= track_mag_b;
       end else if (flywheel_estimate) begin
         expect_start[track_chan] <= track_expect_next;
       end
