deliberate test bug: a channel in check locks only when its hits equal
CHECK_COUNT, so a count lowered below the hits keeps it in check.

--- a/build/eco1/rtl/estimator.sv
+++ b/build/eco1/rtl/estimator.sv
@@ -285,7 +285,7 @@
       pair_estimate = 1'b1;
       if (now_state == CHECK && track_window) begin
         next_hits = hit_count[2:0];
-        if (hit_count >= {1'b0, check_count}) begin
+        if (hit_count == {1'b0, check_count}) begin
           next_state = LOCK;
           next_misses = 3'd0;
         end
