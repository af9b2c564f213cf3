deliberate test bug: OVERRUN raises irq although it has no enable bit.

--- a/build/r3/src/rtl/nf_apb_regs.sv
+++ b/build/r3/src/rtl/nf_apb_regs.sv
@@ -283,7 +283,7 @@
       if (local_write && word == WORD_IRQ_ENABLE) begin
         irq_enable <= pwdata[3:0];
       end
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & irq_enable) || irq_overrun;
     end
   end
 
