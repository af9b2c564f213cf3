deliberate test bug: every event flips its toggle at once, as before the handshake, so two flips within a pclk period cancel.

--- a/build/lp/src/rtl/nf_apb_regs.sv
+++ b/build/lp/src/rtl/nf_apb_regs.sv
@@ -455,7 +455,7 @@
   // A toggle flips again only once its echo shows that pclk has taken the
   // previous flip, since two flips within a pclk period would cancel. An
   // event that comes sooner is held, and later ones merge into it.
-  assign toggles_busy    = {transmit_toggle, error_toggle, frame_toggle} ^ toggles_echo;
+  assign toggles_busy    = '0;
   assign toggle_requests = {transmit_end, block_error, frame_done} | toggles_pending;
   assign toggles_flip    = toggle_requests & ~toggles_busy;
 
