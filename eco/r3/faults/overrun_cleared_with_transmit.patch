deliberate test bug: a write that clears IRQ_STATUS.TRANSMIT also clears OVERRUN.

--- a/build/r3/src/rtl/nf_apb_regs.sv
+++ b/build/r3/src/rtl/nf_apb_regs.sv
@@ -294,7 +294,7 @@
       irq_overrun <= 1'b0;
     end else begin
       irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
-                     (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
+                     (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && (pwdata[4] || pwdata[3])));
     end
   end
 
