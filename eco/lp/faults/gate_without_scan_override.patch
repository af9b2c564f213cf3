deliberate test bug: the grid banks' gates ignore scan_en, so shift leaves their macros unclocked.

--- a/build/lp/src/rtl/nf_sram_128x64.sv
+++ b/build/lp/src/rtl/nf_sram_128x64.sv
@@ -24,7 +24,7 @@
   nf_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (ce),
-    .scan_en   (scan_en),
+    .scan_en   (1'b0),
     .gated_clk (macro_clk)
   );
 
