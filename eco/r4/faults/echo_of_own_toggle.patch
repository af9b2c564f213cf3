deliberate test bug: the echo is taken from the clk side's own toggles, so a toggle flips again two clk cycles after the last flip, before pclk has seen it.

--- a/build/r4/src/rtl/nf_apb_regs.sv
+++ b/build/r4/src/rtl/nf_apb_regs.sv
@@ -448,7 +448,7 @@
     .WIDTH (3)
   ) u_echo_sync (
     .clk (clk),
-    .d   (toggles_last),
+    .d   ({transmit_toggle, error_toggle, frame_toggle}),
     .q   (toggles_echo)
   );
 
