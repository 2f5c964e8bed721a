testbench: the folder of the case folders from +cases, tests/cases without it
--- a/tb/shrx_tb.sv
+++ b/tb/shrx_tb.sv
@@ -78,6 +78,7 @@
   string case_names [$];
   string test_name;
   string case_folder;
+  string cases_root;
   int case_index;
   longint origin_ps;                       // start of the running case, in the ps that at() scales
   real period_ns;
@@ -794,6 +795,10 @@
       usable = 0;
     end
 
+    // Folder of the case folders, which a patched copy of the project gives with +cases
+    if (!$value$plusargs("cases=%s", cases_root))
+      cases_root = "tests/cases";
+
     // Cases in turn
     // Every clock is low between cases and the ports return to their values at time 0, so each
     // case starts from its own reset lines. A later case starts on the next scan period boundary
@@ -817,7 +822,7 @@
       test_first = 0;
       test_end = 0;
       test_name = case_names[case_index];
-      case_folder = {"tests/cases/", test_name, "/"};
+      case_folder = {cases_root, "/", test_name, "/"};
 
       load_params();
       if (case_errors == 0)
