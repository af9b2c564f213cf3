deliberate test bug: a write that clears OVERRUN wins over a TRANSMIT event that sets it in the same pclk cycle.

--- a/build/r3/src/rtl/nf_apb_regs.sv
+++ b/build/r3/src/rtl/nf_apb_regs.sv
@@ -293,8 +293,8 @@
     if (prst) begin
       irq_overrun <= 1'b0;
     end else begin
-      irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
-                     (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
+      irq_overrun <= ((events[3] && irq_status[3] && !status_clear[3]) || irq_overrun) &&
+                     !(local_write && word == WORD_IRQ_STATUS && pwdata[4]);
     end
   end
 
