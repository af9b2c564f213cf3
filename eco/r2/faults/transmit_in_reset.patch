deliberate test bug: TRANSMIT events are taken while the clk domain is in reset, so a clk reset after an odd count of transmits sets TRANSMIT.

--- a/build/r2/src/rtl/nf_apb_regs.sv
+++ b/build/r2/src/rtl/nf_apb_regs.sv
@@ -269,7 +269,7 @@
   assign events[0]    = !clk_in_reset && toggles_seen[0] != toggles_last[0];
   assign events[1]    = !clk_in_reset && toggles_seen[1] != toggles_last[1];
   assign events[2]    = clk_in_reset && !clk_in_reset_last;
-  assign events[3]    = !clk_in_reset && toggles_seen[2] != toggles_last[2];
+  assign events[3]    = toggles_seen[2] != toggles_last[2];
   assign status_clear = (local_write && word == WORD_IRQ_STATUS) ? pwdata[3:0] : 4'd0;
 
   always_ff @(posedge pclk) begin
