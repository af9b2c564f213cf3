deliberate test bug: an event that arrives while the last flip is still crossing is dropped instead of held.

--- a/build/bf8_r2/src/rtl/nf_apb_regs.sv
+++ b/build/bf8_r2/src/rtl/nf_apb_regs.sv
@@ -453,7 +453,7 @@
     end else begin
       frame_toggle    <= frame_toggle ^ toggles_flip[0];
       error_toggle    <= error_toggle ^ toggles_flip[1];
-      toggles_pending <= toggle_requests & toggles_busy;
+      toggles_pending <= '0;
     end
   end
 
