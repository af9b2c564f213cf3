Revision 3: IRQ_STATUS bit 4 OVERRUN, ID revision 3.

--- a/rtl/nf_apb_regs.sv
+++ b/rtl/nf_apb_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [9:0]  WORD_IRQ_STATUS = 10'd7;
   localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd8;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd2, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd3, 8'(LANES)};
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     if (value == '1) begin
@@ -82,6 +82,7 @@
   logic [31:0] return_capture;
   logic [3:0]  irq_status;
   logic [3:0]  irq_enable;
+  logic        irq_overrun;
 
   logic        ack;
   logic [31:0] return_data;
@@ -141,7 +142,7 @@
   always_comb begin
     case (word)
       WORD_ID:         local_read = ID_VALUE;
-      WORD_IRQ_STATUS: local_read = {28'd0, irq_status};
+      WORD_IRQ_STATUS: local_read = {27'd0, irq_overrun, irq_status};
       WORD_IRQ_ENABLE: local_read = {28'd0, irq_enable};
       default:         local_read = '0;
     endcase
@@ -286,6 +287,17 @@
     end
   end
 
+  // A transmit that ends while TRANSMIT is set raises OVERRUN, unless the
+  // same cycle's write clears TRANSMIT. It wins over a clear of OVERRUN.
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      irq_overrun <= 1'b0;
+    end else begin
+      irq_overrun <= (events[3] && irq_status[3] && !status_clear[3]) ||
+                     (irq_overrun && !(local_write && word == WORD_IRQ_STATUS && pwdata[4]));
+    end
+  end
+
   // ======================================================================
   // clk side
   // ======================================================================
