deliberate test bug: every event flips its toggle at once, as before the handshake, so two flips within a pclk period cancel.

--- a/build/bf8_r2/src/rtl/nf_apb_regs.sv
+++ b/build/bf8_r2/src/rtl/nf_apb_regs.sv
@@ -441,7 +441,7 @@
   // A toggle flips again only once its echo shows that pclk has taken the
   // previous flip, since two flips within a pclk period would cancel. An
   // event that comes sooner is held, and later ones merge into it.
-  assign toggles_busy    = {error_toggle, frame_toggle} ^ toggles_echo;
+  assign toggles_busy    = '0;
   assign toggle_requests = {block_error, frame_done} | toggles_pending;
   assign toggles_flip    = toggle_requests & ~toggles_busy;
 
