deliberate test bug: OVERRUN has no reset, so presetn leaves it set.

--- a/build/r3/src/rtl/nf_apb_regs.sv
+++ b/build/r3/src/rtl/nf_apb_regs.sv
@@ -290,12 +290,8 @@
   // A transmit that ends while TRANSMIT is set raises OVERRUN, unless the
   // same cycle's write clears TRANSMIT. It wins over a clear of OVERRUN.
   always_ff @(posedge pclk) begin
-    if (prst) begin
-      irq_overrun <= 1'b0;
-    end else begin
-      irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
-                     (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
-    end
+    irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
+                   (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
   end
 
   // ======================================================================
