--- a/tb/fre_tb.sv
@@ -945,15 +945,19 @@
 
   initial begin
     int seed;
+    string cases;
     seed = 1;
+    // the case files of a patched copy, written by its own model, lie in the copy's folder
+    cases = "tests/cases/";
     if (!$value$plusargs("test=%s", test))
       fail("no +test=NAME given");
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases));
     trace = $test$plusargs("trace");
     random_state = seed;
     u_monitor.random_state = 32'h5bd1e995 ^ seed;
-    load({"tests/cases/", test, ".txt"});
-    u_monitor.load({"tests/cases/", test, ".txt"});
+    load({cases, test, ".txt"});
+    u_monitor.load({cases, test, ".txt"});
 
     // both resets from the start state
     #(start_ns);
