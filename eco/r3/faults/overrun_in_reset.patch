deliberate test bug: OVERRUN takes transmit toggles while the clk domain is in reset, so a clk reset after an odd count of transmits sets it while TRANSMIT is set.

--- a/build/r3/src/rtl/nf_apb_regs.sv
+++ b/build/r3/src/rtl/nf_apb_regs.sv
@@ -293,7 +293,7 @@
     if (prst) begin
       irq_overrun <= 1'b0;
     end else begin
-      irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
+      irq_overrun <= (toggles_seen[2] != toggles_last[2] && irq_status[3] && !status_clear[3]) ||
                      (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
     end
   end
