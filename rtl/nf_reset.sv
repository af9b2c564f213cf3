// ----------------------------------------------------------------------
// nf_reset.sv
// Reset synchronizers, clk reset stretch and distribution
// ----------------------------------------------------------------------

module nf_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic rst_unpacker,
  output logic rst_compute,
  output logic rst_image,
  output logic rst_registers,
  output logic clk_reset_level,
  output logic prst
);

  localparam int STRETCH = 48;

  // ----------------------------------------------------------------------
  // clk domain
  // ----------------------------------------------------------------------

  logic       rst_n_synced;
  logic [5:0] stretch_count;
  logic       root;

  nf_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // stretch after release
  always_ff @(posedge clk) begin
    if (!rst_n_synced) begin
      stretch_count <= '0;
      root          <= 1'b1;
    end else begin
      if (stretch_count != 6'(STRETCH)) begin
        stretch_count <= stretch_count + 6'd1;
      end
      root <= stretch_count != 6'(STRETCH);
    end
  end

  // one register per unit
  always_ff @(posedge clk) begin
    rst_unpacker  <= root;
    rst_compute   <= root;
    rst_image     <= root;
    rst_registers <= root;
  end

  // The level for the pclk side is the root itself, so it rises before and
  // falls before every unit reset, and the event toggles that the units
  // clear always cross behind it.
  assign clk_reset_level = root;

  // ----------------------------------------------------------------------
  // pclk domain
  // ----------------------------------------------------------------------

  logic presetn_synced;

  nf_sync u_prst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  always_ff @(posedge pclk) begin
    prst <= !presetn_synced;
  end

endmodule
