Revision C's testbench: the slot-cycle count reads every image entry as 1x1 while CTRL.RATE_ENABLE
is 0, and the scenarios are read from the folder that make assembles, build/revc/cases by default.

--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -97,6 +97,7 @@
   // run settings
   string test_name;
   string scenario_name;
+  string cases_dir;
   real gpu_period;
   int watchdog_cycles;
   bit figures_on;
@@ -241,9 +242,9 @@
 
   function automatic void parse_error(string message);
     if (!parse_failed && line_number > 0)
-      $display("ERROR tests/cases/%s.scn line %0d: %s", test_name, line_number, message);
+      $display("ERROR %s/%s.scn line %0d: %s", cases_dir, test_name, line_number, message);
     else if (!parse_failed)
-      $display("ERROR tests/cases/%s.scn: %s", test_name, message);
+      $display("ERROR %s/%s.scn: %s", cases_dir, test_name, message);
     parse_failed = 1;
   endfunction
 
@@ -488,7 +489,7 @@
     bit [127:0] data;
 
     ended = 0;
-    path = {"tests/cases/", test_name, ".scn"};
+    path = {cases_dir, "/", test_name, ".scn"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("ERROR cannot open %s", path);
@@ -660,12 +661,11 @@
         w = clamp_field(f_rate[i][lane * 4 + 2 +: 2]);
         h = clamp_field(f_rate[i][lane * 4 +: 2]);
         entry = f_y[i][lane * 6 + 3 +: 3] * 8 + f_x[i][lane * 6 + 3 +: 3];
-        image_w = clamp_field(record[entry * 4 + 2 +: 2]);
-        image_h = clamp_field(record[entry * 4 +: 2]);
-        if (rate_enable) begin
-          w = combine_field(mode, w, image_w);
-          h = combine_field(mode, h, image_h);
-        end
+        // with the rate image disabled every entry reads as 1x1
+        image_w = rate_enable ? clamp_field(record[entry * 4 + 2 +: 2]) : 0;
+        image_h = rate_enable ? clamp_field(record[entry * 4 +: 2]) : 0;
+        w = combine_field(mode, w, image_w);
+        h = combine_field(mode, h, image_h);
         if (w - h == 2)
           w = 1;
         if (h - w == 2)
@@ -1320,6 +1320,9 @@
       errors++;
       stop_run();
     end
+    // make assembles the scenarios in build/revc/cases, or in the folder that +cases names
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "build/revc/cases";
     if ($value$plusargs("period_ns=%f", gpu_period) && (gpu_period <= 0.0 || gpu_period > 1000.0)) begin
       $display("ERROR bad +period_ns");
       errors++;
