diff -ruN a/tb/top_reset_tb.sv b/tb/top_reset_tb.sv
--- a/tb/top_reset_tb.sv
+++ b/tb/top_reset_tb.sv
@@ -69,6 +69,7 @@
   string reset_name = "core";
   bit ring_run;
   int reset_edges = 2;
+  int element_start = 0;
   real core_period = 1.0;
   real ring_period = 20.0;
 
@@ -167,13 +168,16 @@
           valid_words++;
       end
 
-      // Streams from the first accepted cycle, which is the lock cycle
+      // Streams from the first accepted cycle. With element_start > 0 the
+      // beam-sum stream runs alone at first, so the lock waits for the first
+      // elem_valid and the register that remembers a low bsum_in_valid is
+      // what keeps in_phase known until then.
       next = core_edge + 1;
       rst_n = next >= reset_high;
       if (next >= first_accepted) begin
         beam_switch = 1'b0;
         bsum_in_valid = 1'b1;
-        elem_valid = (next - first_accepted) % 2 == 0;
+        elem_valid = next >= first_accepted + element_start && (next - first_accepted - element_start) % 2 == 0;
       end
     end
   end
@@ -215,6 +219,7 @@
   initial begin
     void'($value$plusargs("reset=%s", reset_name));
     void'($value$plusargs("reset_edges=%d", reset_edges));
+    void'($value$plusargs("element_start=%d", element_start));
     void'($value$plusargs("core_period_ns=%f", core_period));
     void'($value$plusargs("ring_period_ns=%f", ring_period));
     if (reset_name != "core" && reset_name != "ring")
