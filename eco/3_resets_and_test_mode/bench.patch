--- a/tb/fsync_tb.sv
+++ b/tb/fsync_tb.sv
@@ -134,7 +134,7 @@
       $finish;
     end
     void'($value$plusargs("period_ns=%f", period_ns));
-    case_dir = {"build/eco2/tests/cases/", test_name, "/"};
+    case_dir = {"build/eco3/tests/cases/", test_name, "/"};
     for (int k = 0; k < 16; k++) meta[k] = '0;
     $readmemh({case_dir, "meta.hex"}, meta);
     if (meta[5] == 0 || $isunknown(meta[5])) begin
@@ -441,9 +441,11 @@
     end
 
     // estimates
+    // The pin is low from the start, so the power-up reset acts at edge 5.
+    // Before that the outputs hold whatever state the block powered up with.
     if (judged && $isunknown(est_valid)) begin
       fail($sformatf("edge %0d: est_valid is unknown", now));
-    end else if (est_valid === 1'b1) begin
+    end else if (est_valid === 1'b1 && now >= 5) begin
       check_estimate(now);
     end
   endtask
