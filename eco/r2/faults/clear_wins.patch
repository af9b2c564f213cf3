deliberate test bug: a write that clears IRQ_STATUS.TRANSMIT wins over a TRANSMIT event in the same pclk cycle, so that event is lost.

--- a/build/r2/src/rtl/nf_apb_regs.sv
+++ b/build/r2/src/rtl/nf_apb_regs.sv
@@ -279,6 +279,9 @@
       irq        <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~status_clear) | events;
+      if (status_clear[3]) begin
+        irq_status[3] <= 1'b0;
+      end
       if (local_write && word == WORD_IRQ_ENABLE) begin
         irq_enable <= pwdata[3:0];
       end
