deliberate test bug: the image macros' gates are held open, so every edge reaches them.

--- a/build/lp/src/rtl/nf_sram_256x256.sv
+++ b/build/lp/src/rtl/nf_sram_256x256.sv
@@ -23,7 +23,7 @@
   // them then.
   nf_clock_gate u_clock_gate (
     .clk       (clk),
-    .enable    (ce),
+    .enable    (1'b1),
     .scan_en   (scan_en),
     .gated_clk (macro_clk)
   );
