diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1251,6 +1251,12 @@
       run_case("acquire");
     endtask
 
+    static task automatic test_acquire256();
+      gap_percent = 10;
+      ready_percent = 95;
+      run_case("acquire256");
+    endtask
+
     static task automatic test_bursts();
       gap_percent = 40;
       ready_percent = 80;
@@ -1974,9 +1980,10 @@
     endtask
 
     static task automatic run(input string name);
-      watchdog_cycles = name == "acquire" ? 800000 : 300000;
+      watchdog_cycles = name == "acquire256" ? 1500000 : name == "acquire" ? 800000 : 300000;
       case (name)
         "acquire": test_acquire();
+        "acquire256": test_acquire256();
         "bursts": test_bursts();
         "workload": test_workload();
         "saturation": test_saturation();
