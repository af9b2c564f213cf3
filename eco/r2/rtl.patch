Revision 2: IRQ_STATUS bit 3 TRANSMIT, IRQ_ENABLE bits 3:0, ID revision 2.

--- a/rtl/nf_apb_regs.sv
+++ b/rtl/nf_apb_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [9:0]  WORD_IRQ_STATUS = 10'd7;
   localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd8;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd2, 8'(LANES)};
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     if (value == '1) begin
@@ -80,13 +80,14 @@
   logic        held_write;
   logic        held_data;
   logic [31:0] return_capture;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
 
   logic        ack;
   logic [31:0] return_data;
   logic        frame_toggle;
   logic        error_toggle;
+  logic        transmit_toggle;
 
   // ----------------------------------------------------------------------
   // Crossings into pclk
@@ -94,8 +95,8 @@
 
   logic       ack_seen;
   logic       clk_in_reset;
-  logic [1:0] toggles_seen;
-  logic [1:0] toggles_last;
+  logic [2:0] toggles_seen;
+  logic [2:0] toggles_last;
   logic       clk_in_reset_last;
 
   nf_sync u_ack_sync (
@@ -111,10 +112,10 @@
   );
 
   nf_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_toggle_sync (
     .clk (pclk),
-    .d   ({error_toggle, frame_toggle}),
+    .d   ({transmit_toggle, error_toggle, frame_toggle}),
     .q   (toggles_seen)
   );
 
@@ -140,8 +141,8 @@
   always_comb begin
     case (word)
       WORD_ID:         local_read = ID_VALUE;
-      WORD_IRQ_STATUS: local_read = {29'd0, irq_status};
-      WORD_IRQ_ENABLE: local_read = {29'd0, irq_enable};
+      WORD_IRQ_STATUS: local_read = {28'd0, irq_status};
+      WORD_IRQ_ENABLE: local_read = {28'd0, irq_enable};
       default:         local_read = '0;
     endcase
   end
@@ -248,8 +249,8 @@
   // Events and interrupt
   // ----------------------------------------------------------------------
 
-  logic [2:0] events;
-  logic [2:0] status_clear;
+  logic [3:0] events;
+  logic [3:0] status_clear;
 
   // The toggle copies follow in every cycle, so that no reset of either
   // domain raises an event. Events are taken only outside a clk reset.
@@ -268,7 +269,8 @@
   assign events[0]    = !clk_in_reset && toggles_seen[0] != toggles_last[0];
   assign events[1]    = !clk_in_reset && toggles_seen[1] != toggles_last[1];
   assign events[2]    = clk_in_reset && !clk_in_reset_last;
-  assign status_clear = (local_write && word == WORD_IRQ_STATUS) ? pwdata[2:0] : 3'd0;
+  assign events[3]    = !clk_in_reset && toggles_seen[2] != toggles_last[2];
+  assign status_clear = (local_write && word == WORD_IRQ_STATUS) ? pwdata[3:0] : 4'd0;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
@@ -278,7 +280,7 @@
     end else begin
       irq_status <= (irq_status & ~status_clear) | events;
       if (local_write && word == WORD_IRQ_ENABLE) begin
-        irq_enable <= pwdata[2:0];
+        irq_enable <= pwdata[3:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -412,6 +414,7 @@
       errors       <= '0;
       frame_toggle <= 1'b0;
       error_toggle <= 1'b0;
+      transmit_toggle <= 1'b0;
     end else begin
       if (frame_done) begin
         frames       <= saturating_increment(frames);
@@ -421,6 +424,9 @@
         errors       <= saturating_increment(errors);
         error_toggle <= !error_toggle;
       end
+      if (transmit_end) begin
+        transmit_toggle <= !transmit_toggle;
+      end
     end
   end
 
