// ----------------------------------------------------------------------
// needlefish_bf.sv
// Top of the compounding slice
// ----------------------------------------------------------------------

// Lane count, 4 unless the product's design file sets NF_LANES
`ifndef NF_LANES
`define NF_LANES 4
`endif

module needlefish_bf #(
  parameter int LANES = `NF_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         img_valid,
  output logic         img_last,
  output logic [127:0] img_data,
  input  logic         img_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after placement, which connects scan_in.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst_unpacker;
  logic rst_compute;
  logic rst_image;
  logic rst_registers;
  logic clk_reset_level;
  logic prst;

  nf_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_unpacker    (rst_unpacker),
    .rst_compute     (rst_compute),
    .rst_image       (rst_image),
    .rst_registers   (rst_registers),
    .clk_reset_level (clk_reset_level),
    .prst            (prst)
  );

  // ----------------------------------------------------------------------
  // Unit connections
  // ----------------------------------------------------------------------

  logic                tx_loaded;
  logic                tx_loaded_buf;
  logic                tx_first;
  logic                tx_last;
  logic [5:0]          tx_groups_m1;
  logic                rx_loaded;
  logic                rx_loaded_buf;
  logic [63:0]         rx_weights;
  logic                trace_loaded;
  logic                grid_wr_valid;
  logic [1:0]          grid_wr_bank;
  logic [6:0]          grid_wr_addr;
  logic [63:0]         grid_wr_data;
  logic                grid_wr_ready;
  logic                sample_wr_valid;
  logic [7:0]          sample_wr_addr;
  logic [511:0]        sample_wr_data;
  logic [1:0]          tx_buf_free;
  logic [1:0]          rx_buf_free;
  logic                sample_free;

  logic                blk_valid;
  logic [9:0]          blk_index;
  logic                blk_overwrite;
  logic                blk_transmit_end;
  logic                blk_frame_end;
  logic [19*LANES-1:0] blk_sum_i;
  logic [19*LANES-1:0] blk_sum_q;
  logic                drain_busy;

  logic                enable;
  logic                computing;
  logic                stall_pulse;
  logic                tx_header;
  logic                block_error;
  logic                discarding;
  logic                draining;
  logic                frame_done;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  nf_unpacker u_unpacker (
    .clk             (clk),
    .rst             (rst_unpacker),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .enable          (enable),
    .tx_loaded       (tx_loaded),
    .tx_loaded_buf   (tx_loaded_buf),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_groups_m1    (tx_groups_m1),
    .rx_loaded       (rx_loaded),
    .rx_loaded_buf   (rx_loaded_buf),
    .rx_weights      (rx_weights),
    .trace_loaded    (trace_loaded),
    .grid_wr_valid   (grid_wr_valid),
    .grid_wr_bank    (grid_wr_bank),
    .grid_wr_addr    (grid_wr_addr),
    .grid_wr_data    (grid_wr_data),
    .grid_wr_ready   (grid_wr_ready),
    .sample_wr_valid (sample_wr_valid),
    .sample_wr_addr  (sample_wr_addr),
    .sample_wr_data  (sample_wr_data),
    .tx_buf_free     (tx_buf_free),
    .rx_buf_free     (rx_buf_free),
    .sample_free     (sample_free),
    .tx_header       (tx_header),
    .block_error     (block_error),
    .discarding      (discarding)
  );

  nf_compute #(
    .LANES (LANES)
  ) u_compute (
    .clk              (clk),
    .rst              (rst_compute),
    .scan_en          (scan_en),
    .tx_loaded        (tx_loaded),
    .tx_loaded_buf    (tx_loaded_buf),
    .tx_first         (tx_first),
    .tx_last          (tx_last),
    .tx_groups_m1     (tx_groups_m1),
    .rx_loaded        (rx_loaded),
    .rx_loaded_buf    (rx_loaded_buf),
    .rx_weights       (rx_weights),
    .trace_loaded     (trace_loaded),
    .grid_wr_valid    (grid_wr_valid),
    .grid_wr_bank     (grid_wr_bank),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_wr_ready    (grid_wr_ready),
    .sample_wr_valid  (sample_wr_valid),
    .sample_wr_addr   (sample_wr_addr),
    .sample_wr_data   (sample_wr_data),
    .tx_buf_free      (tx_buf_free),
    .rx_buf_free      (rx_buf_free),
    .sample_free      (sample_free),
    .blk_valid        (blk_valid),
    .blk_index        (blk_index),
    .blk_overwrite    (blk_overwrite),
    .blk_transmit_end (blk_transmit_end),
    .blk_frame_end    (blk_frame_end),
    .blk_sum_i        (blk_sum_i),
    .blk_sum_q        (blk_sum_q),
    .drain_busy       (drain_busy),
    .computing        (computing),
    .stall_pulse      (stall_pulse)
  );

  nf_image_mem #(
    .LANES (LANES)
  ) u_image_mem (
    .clk           (clk),
    .rst           (rst_image),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_index     (blk_index),
    .blk_overwrite (blk_overwrite),
    .blk_frame_end (blk_frame_end),
    .blk_sum_i     (blk_sum_i),
    .blk_sum_q     (blk_sum_q),
    .drain_busy    (drain_busy),
    .img_valid     (img_valid),
    .img_last      (img_last),
    .img_data      (img_data),
    .img_ready     (img_ready),
    .draining      (draining),
    .frame_done    (frame_done)
  );

  nf_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk             (pclk),
    .prst             (prst),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .clk              (clk),
    .rst              (rst_registers),
    .clk_reset_level  (clk_reset_level),
    .enable           (enable),
    .computing        (computing),
    .draining         (draining),
    .discarding       (discarding),
    .stall_pulse      (stall_pulse),
    .tx_header        (tx_header),
    .tx_loaded        (tx_loaded),
    .block_error      (block_error),
    .blk_valid        (blk_valid),
    .blk_transmit_end (blk_transmit_end),
    .frame_done       (frame_done)
  );

endmodule
