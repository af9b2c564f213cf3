deliberate test bug: the echo is taken from the clk side's own toggles, so a toggle flips again two clk cycles after the last flip, before pclk has seen it.

--- a/build/bf8_r2/src/rtl/nf_apb_regs.sv
+++ b/build/bf8_r2/src/rtl/nf_apb_regs.sv
@@ -434,7 +434,7 @@
     .WIDTH (2)
   ) u_echo_sync (
     .clk (clk),
-    .d   (toggles_last),
+    .d   ({error_toggle, frame_toggle}),
     .q   (toggles_echo)
   );
 
