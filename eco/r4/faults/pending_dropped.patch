deliberate test bug: an event that arrives while the last flip is still crossing is dropped instead of held.

--- a/build/r4/src/rtl/nf_apb_regs.sv
+++ b/build/r4/src/rtl/nf_apb_regs.sv
@@ -469,7 +469,7 @@
       frame_toggle    <= frame_toggle ^ toggles_flip[0];
       error_toggle    <= error_toggle ^ toggles_flip[1];
       transmit_toggle <= transmit_toggle ^ toggles_flip[2];
-      toggles_pending <= toggle_requests & toggles_busy;
+      toggles_pending <= '0;
     end
   end
 
