// ----------------------------------------------------------------------
// nf_sample_mem.sv
// Sixteen sample banks with their address and read registers
// ----------------------------------------------------------------------

module nf_sample_mem (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [15:0]       bank_read,
  input  logic [15:0][7:0]  bank_word,
  input  logic              write_valid,
  input  logic [7:0]        write_address,
  input  logic [511:0]      write_data,
  output logic [15:0]       read_valid,
  output logic [15:0][31:0] read_data
);

  logic [15:0] chip_enable;
  logic [15:0] read_pending;
  logic [3:0]  group_enable;
  logic [3:0]  group_clk;

  // ----------------------------------------------------------------------
  // Clock gates, one per four banks
  // ----------------------------------------------------------------------

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_enable[group] = rst
                               | write_valid
                               | (|bank_read[4*group +: 4])
                               | (|chip_enable[4*group +: 4])
                               | (|read_pending[4*group +: 4])
                               | (|read_valid[4*group +: 4]);

    nf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        bank_clk;
    logic        enable;
    logic        write;
    logic [7:0]  word;
    logic [31:0] word_data;
    logic        pending;
    logic        valid;
    logic [31:0] macro_data;
    logic [31:0] data;

    assign bank_clk = group_clk[bank / 4];

    // Edge 2: address repeater, which also carries the trace load
    always_ff @(posedge bank_clk) begin
      if (rst) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= write_valid | bank_read[bank];
        write  <= write_valid;
      end
    end

    always_ff @(posedge bank_clk) begin
      if (write_valid) begin
        word      <= write_address;
        word_data <= write_data[32*bank +: 32];
      end else begin
        word      <= bank_word[bank];
      end
    end

    // Edge 3: the macro captures the address
    nf_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (word),
      .wdata (word_data),
      .rdata (macro_data)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        pending <= 1'b0;
        valid   <= 1'b0;
      end else begin
        pending <= enable & ~write;
        valid   <= pending;
      end
    end

    // Edge 4: read register beside the bank
    always_ff @(posedge bank_clk) begin
      if (pending) begin
        data <= macro_data;
      end
    end

    assign chip_enable[bank]  = enable;
    assign read_pending[bank] = pending;
    assign read_valid[bank]   = valid;
    assign read_data[bank]    = data;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // A trace load waits for the previous group's last read.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_valid && (|bank_read)));

endmodule
