diff --git a/rtl/part/dcu_part.sv b/rtl/part/dcu_part.sv
--- a/rtl/part/dcu_part.sv
+++ b/rtl/part/dcu_part.sv
@@ -61,6 +61,22 @@
   assign scan_out = '0;
 
   // ----------------------------------------------------------------------
+  // Invalidation done
+  // ----------------------------------------------------------------------
+
+  // inv_done is held for a second cycle, so that the top may sample it
+  // one edge later than the match latency. The register has no reset and
+  // runs on the ungated clock, as the spare flops of the base layers do.
+  logic inv_applied;
+  logic inv_applied_last;
+
+  always_ff @(posedge clk_core) begin
+    inv_applied_last <= inv_applied;
+  end
+
+  assign inv_done = inv_applied || inv_applied_last;
+
+  // ----------------------------------------------------------------------
   // Nets between units
   // ----------------------------------------------------------------------
 
@@ -215,7 +231,7 @@
     .inv_base       (inv_base),
     .inv_pair_valid (inv_pair_valid),
     .inv_pair_way   (inv_pair_way),
-    .inv_done       (inv_done)
+    .inv_done       (inv_applied)
   );
 
   part_valid u_valid (
