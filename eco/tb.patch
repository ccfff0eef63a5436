diff --git a/tb/sorrento_xtc_tb.sv b/tb/sorrento_xtc_tb.sv
index 484f07d..7312542 100644
--- a/tb/sorrento_xtc_tb.sv
+++ b/tb/sorrento_xtc_tb.sv
@@ -668,7 +668,7 @@ module sorrento_xtc_tb;
     end
     period_ps = longint'(period_ns * 1000.0);
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/eco2/src/tests/cases";
     folder = {case_root, "/", test_name};
 
     load_case();
