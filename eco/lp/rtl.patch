Power-recovered layout: each SRAM macro's clock through a clock gate enabled by its chip enable, forced on by scan_en.

--- a/rtl/nf_compute.sv
+++ b/rtl/nf_compute.sv
@@ -123,6 +123,7 @@
   nf_grid_mem u_grid_mem (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .read_enable   (grid_read_enable),
     .read_address  (grid_read_address),
     .write_valid   (grid_wr_valid),
--- a/rtl/nf_grid_mem.sv
+++ b/rtl/nf_grid_mem.sv
@@ -6,6 +6,7 @@
 module nf_grid_mem (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             read_enable,
   input  logic [3:0][6:0]  read_address,
   input  logic             write_valid,
@@ -76,12 +77,14 @@
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     nf_sram_128x64 u_sram (
-      .clk   (clk),
-      .ce    (chip_enable[bank]),
-      .we    (write_enable[bank]),
-      .addr  (address[bank]),
-      .wdata (word_data),
-      .rdata (macro_data[bank])
+      .clk     (clk),
+      .rst     (rst),
+      .scan_en (scan_en),
+      .ce      (chip_enable[bank]),
+      .we      (write_enable[bank]),
+      .addr    (address[bank]),
+      .wdata   (word_data),
+      .rdata   (macro_data[bank])
     );
   end
 
--- a/rtl/nf_image_mem.sv
+++ b/rtl/nf_image_mem.sv
@@ -166,12 +166,14 @@
     end
 
     nf_sram_256x256 u_sram (
-      .clk   (clk),
-      .ce    (macro_ce[macro]),
-      .we    (macro_we[macro]),
-      .addr  (macro_address[macro]),
-      .wdata (write_word[(UNITS == 1) ? 0 : macro / 2]),
-      .rdata (macro_rdata[macro])
+      .clk     (clk),
+      .rst     (rst),
+      .scan_en (scan_en),
+      .ce      (macro_ce[macro]),
+      .we      (macro_we[macro]),
+      .addr    (macro_address[macro]),
+      .wdata   (write_word[(UNITS == 1) ? 0 : macro / 2]),
+      .rdata   (macro_rdata[macro])
     );
 
     // read register beside the macro
--- a/rtl/nf_sample_mem.sv
+++ b/rtl/nf_sample_mem.sv
@@ -80,12 +80,14 @@
 
     // Edge 3: the macro captures the address
     nf_sram_256x32 u_sram (
-      .clk   (clk),
-      .ce    (enable),
-      .we    (write),
-      .addr  (word),
-      .wdata (word_data),
-      .rdata (macro_data)
+      .clk     (clk),
+      .rst     (rst),
+      .scan_en (scan_en),
+      .ce      (enable),
+      .we      (write),
+      .addr    (word),
+      .wdata   (word_data),
+      .rdata   (macro_data)
     );
 
     always_ff @(posedge bank_clk) begin
--- a/rtl/nf_sram_128x64.sv
+++ b/rtl/nf_sram_128x64.sv
@@ -1,10 +1,12 @@
 // ----------------------------------------------------------------------
 // nf_sram_128x64.sv
-// Wrapper of the 128x64 single-port SRAM macro
+// Wrapper of the 128x64 single-port SRAM macro, with its clock gate
 // ----------------------------------------------------------------------
 
 module nf_sram_128x64 (
   input  logic          clk,
+  input  logic          rst,
+  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [6:0]    addr,
@@ -12,8 +14,22 @@
   output logic [63:0]   rdata
 );
 
+  logic macro_clk;
+
+  // The macro's clock passes only on the edges for which ce is high, and
+  // on every edge while scan_en is high. ce comes from a flip-flop, so it
+  // stands through the low phase in which the gate latches it. On the
+  // cycles without an edge the read data hold, and no read register takes
+  // them then.
+  nf_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -21,4 +37,12 @@
     .rd_out  (rdata)
   );
 
+  // A gate left open changes no result at the ports, so every edge of
+  // the gated clock must come with ce or scan_en high.
+  always_ff @(posedge macro_clk) begin
+    if (!rst) begin
+      gated_edge_enabled: assert (ce || scan_en);
+    end
+  end
+
 endmodule
--- a/rtl/nf_sram_256x256.sv
+++ b/rtl/nf_sram_256x256.sv
@@ -1,19 +1,35 @@
 // ----------------------------------------------------------------------
 // nf_sram_256x256.sv
-// Wrapper of the 256x256 single-port SRAM macro
+// Wrapper of the 256x256 single-port SRAM macro, with its clock gate
 // ----------------------------------------------------------------------
 
 module nf_sram_256x256 (
   input  logic          clk,
+  input  logic          rst,
+  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
-  input  logic [255:0]  wdata,
-  output logic [255:0]  rdata
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro's clock passes only on the edges for which ce is high, and
+  // on every edge while scan_en is high. ce comes from a flip-flop, so it
+  // stands through the low phase in which the gate latches it. On the
+  // cycles without an edge the read data hold, and no read register takes
+  // them then.
+  nf_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -21,4 +37,12 @@
     .rd_out  (rdata)
   );
 
+  // A gate left open changes no result at the ports, so every edge of
+  // the gated clock must come with ce or scan_en high.
+  always_ff @(posedge macro_clk) begin
+    if (!rst) begin
+      gated_edge_enabled: assert (ce || scan_en);
+    end
+  end
+
 endmodule
--- a/rtl/nf_sram_256x32.sv
+++ b/rtl/nf_sram_256x32.sv
@@ -1,10 +1,12 @@
 // ----------------------------------------------------------------------
 // nf_sram_256x32.sv
-// Wrapper of the 256x32 single-port SRAM macro
+// Wrapper of the 256x32 single-port SRAM macro, with its clock gate
 // ----------------------------------------------------------------------
 
 module nf_sram_256x32 (
   input  logic          clk,
+  input  logic          rst,
+  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
@@ -12,8 +14,22 @@
   output logic [31:0]   rdata
 );
 
+  logic macro_clk;
+
+  // The macro's clock passes only on the edges for which ce is high, and
+  // on every edge while scan_en is high. ce comes from a flip-flop, so it
+  // stands through the low phase in which the gate latches it. On the
+  // cycles without an edge the read data hold, and no read register takes
+  // them then.
+  nf_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -21,4 +37,12 @@
     .rd_out  (rdata)
   );
 
+  // A gate left open changes no result at the ports, so every edge of
+  // the gated clock must come with ce or scan_en high.
+  always_ff @(posedge macro_clk) begin
+    if (!rst) begin
+      gated_edge_enabled: assert (ce || scan_en);
+    end
+  end
+
 endmodule
