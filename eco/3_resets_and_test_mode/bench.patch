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
