diff --git a/rtl/top/dcu_top.sv b/rtl/top/dcu_top.sv
--- a/rtl/top/dcu_top.sv
+++ b/rtl/top/dcu_top.sv
@@ -145,8 +145,8 @@
 
   // Scan and test
   input  logic                 scan_en,
-  input  logic [34:0]          scan_in,
-  output logic [34:0]          scan_out,
+  input  logic [40:0]          scan_in,
+  output logic [40:0]          scan_out,
   input  logic                 test_mode,
 
   // Clocks and resets
@@ -732,8 +732,9 @@
     .scan_out             (scan_out[31:28])
   );
 
-  // The top's own chains are stitched after placement.
-  assign scan_out[34:32] = '0;
+  // The top's own chains are stitched after placement: bits 32, 33 and
+  // 35 to 40 shift clk_core flops, bit 34 the clk_reg flops.
+  assign scan_out[40:32] = '0;
 
   // ======================================================================
   // Request queues and clamp enables, beside each partition
