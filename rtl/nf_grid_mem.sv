// ----------------------------------------------------------------------
// nf_grid_mem.sv
// Four travel-time grid banks by node parity
// ----------------------------------------------------------------------

module nf_grid_mem (
  input  logic             clk,
  input  logic             rst,
  input  logic             read_enable,
  input  logic [3:0][6:0]  read_address,
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [6:0]       write_address,
  input  logic [63:0]      write_data,
  output logic             write_ready,
  output logic             read_done,
  output logic             read_kind,
  output logic [3:0][63:0] read_data
);

  // ----------------------------------------------------------------------
  // Macro pin registers
  // ----------------------------------------------------------------------

  // The delay unit's corner read goes first, and a load waits a cycle.
  logic            write_taken;
  logic [3:0]      chip_enable;
  logic [3:0]      write_enable;
  logic [3:0][6:0] address;
  logic [63:0]     word_data;
  logic            read_issued;
  logic            read_issued_kind;
  logic            read_captured;
  logic            read_captured_kind;
  logic [3:0][63:0] macro_data;

  assign write_ready = ~read_enable;
  assign write_taken = write_valid & ~read_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable   <= '0;
      write_enable  <= '0;
      read_issued   <= 1'b0;
      read_captured <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        chip_enable[bank]  <= read_enable | (write_taken & (write_bank == 2'(bank)));
        write_enable[bank] <= write_taken & (write_bank == 2'(bank));
      end
      read_issued   <= read_enable;
      read_captured <= read_issued;
      read_done     <= read_captured;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_enable) begin
        address[bank] <= read_address[bank];
      end else begin
        address[bank] <= write_address;
      end
    end
    if (write_taken) begin
      word_data <= write_data;
    end
    read_issued_kind   <= read_address[0][6];
    read_captured_kind <= read_issued_kind;
  end

  // ----------------------------------------------------------------------
  // Banks and read registers
  // ----------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nf_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (chip_enable[bank]),
      .we    (write_enable[bank]),
      .addr  (address[bank]),
      .wdata (word_data),
      .rdata (macro_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_captured) begin
      read_data <= macro_data;
      read_kind <= read_captured_kind;
    end
  end

endmodule
