deliberate test bug: the sample banks' gates take ce a cycle late.

--- a/build/lp/src/rtl/nf_sram_256x32.sv
+++ b/build/lp/src/rtl/nf_sram_256x32.sv
@@ -15,6 +15,9 @@
 );
 
   logic macro_clk;
+  logic ce_late;
+
+  always_ff @(posedge clk) ce_late <= ce;
 
   // The macro's clock passes only on the edges for which ce is high, and
   // on every edge while scan_en is high. ce comes from a flip-flop, so it
@@ -23,7 +26,7 @@
   // them then.
   nf_clock_gate u_clock_gate (
     .clk       (clk),
-    .enable    (ce),
+    .enable    (ce_late),
     .scan_en   (scan_en),
     .gated_clk (macro_clk)
   );
