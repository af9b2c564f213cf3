Testbench of revision 3: ID revision 3.

--- a/tb/needlefish_bf_tb.sv
+++ b/tb/needlefish_bf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
 
-  localparam logic [23:0] ID_UPPER        = 24'h4E4602;
+  localparam logic [23:0] ID_UPPER        = 24'h4E4603;
 
   localparam int STREAM_WORDS  = 4096;
   localparam int IMAGE_BEATS   = 2048;
