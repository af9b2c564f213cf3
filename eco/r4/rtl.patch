Revision 4: event toggles flip again only after pclk has taken the last flip, ID revision 4.

--- a/rtl/nf_apb_regs.sv
+++ b/rtl/nf_apb_regs.sv
@@ -53,7 +53,7 @@
   localparam logic [9:0]  WORD_IRQ_STATUS = 10'd7;
   localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd8;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd3, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd4, 8'(LANES)};
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     if (value == '1) begin
@@ -422,26 +422,57 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      frames       <= '0;
-      errors       <= '0;
-      frame_toggle <= 1'b0;
-      error_toggle <= 1'b0;
-      transmit_toggle <= 1'b0;
+      frames <= '0;
+      errors <= '0;
     end else begin
       if (frame_done) begin
-        frames       <= saturating_increment(frames);
-        frame_toggle <= !frame_toggle;
+        frames <= saturating_increment(frames);
       end
       if (block_error) begin
-        errors       <= saturating_increment(errors);
-        error_toggle <= !error_toggle;
-      end
-      if (transmit_end) begin
-        transmit_toggle <= !transmit_toggle;
+        errors <= saturating_increment(errors);
       end
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Event toggles
+  // ----------------------------------------------------------------------
+
+  logic [2:0] toggles_echo;
+  logic [2:0] toggles_busy;
+  logic [2:0] toggles_pending;
+  logic [2:0] toggle_requests;
+  logic [2:0] toggles_flip;
+
+  nf_sync #(
+    .WIDTH (3)
+  ) u_echo_sync (
+    .clk (clk),
+    .d   (toggles_last),
+    .q   (toggles_echo)
+  );
+
+  // A toggle flips again only once its echo shows that pclk has taken the
+  // previous flip, since two flips within a pclk period would cancel. An
+  // event that comes sooner is held, and later ones merge into it.
+  assign toggles_busy    = {transmit_toggle, error_toggle, frame_toggle} ^ toggles_echo;
+  assign toggle_requests = {transmit_end, block_error, frame_done} | toggles_pending;
+  assign toggles_flip    = toggle_requests & ~toggles_busy;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_toggle    <= 1'b0;
+      error_toggle    <= 1'b0;
+      transmit_toggle <= 1'b0;
+      toggles_pending <= '0;
+    end else begin
+      frame_toggle    <= frame_toggle ^ toggles_flip[0];
+      error_toggle    <= error_toggle ^ toggles_flip[1];
+      transmit_toggle <= transmit_toggle ^ toggles_flip[2];
+      toggles_pending <= toggle_requests & toggles_busy;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Return data
   // ----------------------------------------------------------------------
