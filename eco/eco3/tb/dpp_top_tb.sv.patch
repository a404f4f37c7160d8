--- a/tb/dpp_top_tb.sv
+++ b/tb/dpp_top_tb.sv
@@ -882,7 +882,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "records";
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "build/eco2/src/tests/cases";
+      case_folder = "build/eco3/src/tests/cases";
     case_folder = {case_folder, "/top_", test_name, "/"};
     load_case();
     case_loaded = 1'b1;
