// ----------------------------------------------------------------------
// sram_gate_tb.sv
// Testbench of the gated SRAM wrappers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sram_gate_tb;

  localparam int CYCLES      = 4000;
  localparam int SCAN_CYCLES = 300;

  logic         clk     = 1'b0;
  logic         rst     = 1'b1;
  logic         scan_en = 1'b0;
  logic         ce      = 1'b0;
  logic         we      = 1'b0;
  logic [7:0]   addr    = '0;
  logic [255:0] wdata   = '0;
  logic [31:0]  small_rdata;
  logic [63:0]  grid_rdata;
  logic [255:0] image_rdata;

  always #0.5 clk = ~clk;

  // ----------------------------------------------------------------------
  // Wrappers
  // ----------------------------------------------------------------------

  nf_sram_256x32 u_small (
    .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .we (we),
    .addr (addr), .wdata (wdata[31:0]), .rdata (small_rdata)
  );

  nf_sram_128x64 u_grid (
    .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .we (we),
    .addr (addr[6:0]), .wdata (wdata[63:0]), .rdata (grid_rdata)
  );

  nf_sram_256x256 u_image (
    .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .we (we),
    .addr (addr), .wdata (wdata), .rdata (image_rdata)
  );

  // ----------------------------------------------------------------------
  // Edge counts
  // ----------------------------------------------------------------------

  // An edge is due where ce or scan_en stood high as clk rose. The values
  // read here are those before the edge's own updates.
  int unsigned due;
  int unsigned small_edges;
  int unsigned grid_edges;
  int unsigned image_edges;
  int unsigned failures;

  always @(posedge clk) if (ce || scan_en) due++;
  always @(posedge u_small.macro_clk) small_edges++;
  always @(posedge u_grid.macro_clk)  grid_edges++;
  always @(posedge u_image.macro_clk) image_edges++;

  task automatic compare_edges(input string name, input int unsigned edges);
    if (edges != due) begin
      $display("fail: %s clock edges %0d, due %0d, at %0t", name, edges, due, $time);
      failures++;
    end
  endtask

  always @(negedge clk) begin
    compare_edges("nf_sram_256x32", small_edges);
    compare_edges("nf_sram_128x64", grid_edges);
    compare_edges("nf_sram_256x256", image_edges);
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // A read returns the word last written at its address, and the outputs
  // hold until the next enabled edge.
  logic [255:0] memory [256];
  logic [255:0] expected;
  logic         known = 1'b0;
  logic [255:0] known_words;

  initial known_words = '0;

  always @(posedge clk) begin
    if (rst || scan_en) begin
      known <= 1'b0;
    end else if (ce) begin
      if (we) begin
        memory[addr]       <= wdata;
        known_words[addr]  <= 1'b1;
      end
      expected <= memory[addr];
      known    <= ~we && known_words[addr];
    end
  end

  always @(negedge clk) begin
    if (known) begin
      if (small_rdata !== expected[31:0] || grid_rdata !== expected[63:0] || image_rdata !== expected) begin
        $display("fail: read data at %0t", $time);
        failures++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // The grid macro has 128 words, so the address stays below 128 and
  // every wrapper sees the same access.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    repeat (CYCLES) begin
      @(posedge clk);
      ce    <= ($urandom % 4) == 0;
      we    <= $urandom % 2;
      addr  <= $urandom % 128;
      wdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    @(posedge clk);
    ce      <= 1'b0;
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES) begin
      @(posedge clk);
      ce <= ($urandom % 4) == 0;
      we <= 1'b0;
    end
    @(posedge clk);
    scan_en <= 1'b0;
    ce      <= 1'b0;
    repeat (2) @(negedge clk);

    if (failures == 0 && due > SCAN_CYCLES) begin
      $display("pass: %0d edges due, each reached every macro and no other did", due);
    end else begin
      $display("fail: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
