deliberate test bug: irq leaves out IRQ_STATUS.TRANSMIT, so an enabled TRANSMIT raises no interrupt.

--- a/build/r2/src/rtl/nf_apb_regs.sv
+++ b/build/r2/src/rtl/nf_apb_regs.sv
@@ -282,7 +282,7 @@
       if (local_write && word == WORD_IRQ_ENABLE) begin
         irq_enable <= pwdata[3:0];
       end
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status[2:0] & irq_enable[2:0]);
     end
   end
 
