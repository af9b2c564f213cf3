// ----------------------------------------------------------------------
// nf_compute.sv
// Row pipeline from grid memory to lane sums
// ----------------------------------------------------------------------

module nf_compute #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               tx_loaded,
  input  logic               tx_loaded_buf,
  input  logic               tx_first,
  input  logic               tx_last,
  input  logic [5:0]         tx_groups_m1,
  input  logic               rx_loaded,
  input  logic               rx_loaded_buf,
  input  logic [63:0]        rx_weights,
  input  logic               trace_loaded,
  input  logic               grid_wr_valid,
  input  logic [1:0]         grid_wr_bank,
  input  logic [6:0]         grid_wr_addr,
  input  logic [63:0]        grid_wr_data,
  input  logic               sample_wr_valid,
  input  logic [7:0]         sample_wr_addr,
  input  logic [511:0]       sample_wr_data,
  output logic               grid_wr_ready,
  output logic [1:0]         tx_buf_free,
  output logic [1:0]         rx_buf_free,
  output logic               sample_free,
  output logic               blk_valid,
  output logic [9:0]         blk_index,
  output logic               blk_overwrite,
  output logic               blk_transmit_end,
  output logic               blk_frame_end,
  output logic [19*LANES-1:0] blk_sum_i,
  output logic [19*LANES-1:0] blk_sum_q,
  input  logic               drain_busy,
  output logic               computing,
  output logic               stall_pulse
);

  if ((LANES != 4) && (LANES != 8)) begin : g_lanes_check
    $error("nf_compute: LANES must be 4 or 8");
  end

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic             hold;
  logic             last_cell_read;
  logic             row_valid;
  logic [9:0]       row_block;
  logic [1:0]       row_element;
  logic             row_group_last;
  logic             group_tx_buffer;
  logic             group_rx_buffer;
  logic [3:0][15:0] group_weights;
  logic             address_valid;
  logic [9:0]       address_block;
  logic [1:0]       address_element;
  logic             address_group_last;

  nf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .tx_loaded          (tx_loaded),
    .tx_loaded_buf      (tx_loaded_buf),
    .tx_first           (tx_first),
    .tx_last            (tx_last),
    .tx_groups_m1       (tx_groups_m1),
    .rx_loaded          (rx_loaded),
    .rx_loaded_buf      (rx_loaded_buf),
    .rx_weights         (rx_weights),
    .trace_loaded       (trace_loaded),
    .drain_busy         (drain_busy),
    .tx_buf_free        (tx_buf_free),
    .rx_buf_free        (rx_buf_free),
    .sample_free        (sample_free),
    .hold               (hold),
    .last_cell_read     (last_cell_read),
    .row_valid          (row_valid),
    .row_block          (row_block),
    .row_element        (row_element),
    .row_group_last     (row_group_last),
    .group_tx_buffer    (group_tx_buffer),
    .group_rx_buffer    (group_rx_buffer),
    .group_weights      (group_weights),
    .address_valid      (address_valid),
    .address_block      (address_block),
    .address_element    (address_element),
    .address_group_last (address_group_last),
    .blk_valid          (blk_valid),
    .blk_index          (blk_index),
    .blk_overwrite      (blk_overwrite),
    .blk_transmit_end   (blk_transmit_end),
    .blk_frame_end      (blk_frame_end),
    .computing          (computing)
  );

  assign stall_pulse = hold;

  // ----------------------------------------------------------------------
  // Grid memory and delay unit
  // ----------------------------------------------------------------------

  logic                   grid_read_enable;
  logic [3:0][6:0]        grid_read_address;
  logic                   grid_read_done;
  logic                   grid_read_kind;
  logic [3:0][63:0]       grid_read_data;
  logic [15:0]            address_weight;
  logic [2:0]             address_pass_now;
  logic [LANES-1:0]       address_in_range;
  logic [LANES-1:0][9:0]  address_index;
  logic [LANES-1:0][5:0]  address_frac;
  logic [LANES-1:0][2:0]  address_pass;

  nf_grid_mem u_grid_mem (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (grid_read_enable),
    .read_address  (grid_read_address),
    .write_valid   (grid_wr_valid),
    .write_bank    (grid_wr_bank),
    .write_address (grid_wr_addr),
    .write_data    (grid_wr_data),
    .write_ready   (grid_wr_ready),
    .read_done     (grid_read_done),
    .read_kind     (grid_read_kind),
    .read_data     (grid_read_data)
  );

  nf_delay #(
    .LANES (LANES)
  ) u_delay (
    .clk                (clk),
    .rst                (rst),
    .row_valid          (row_valid),
    .row_block          (row_block),
    .row_element        (row_element),
    .row_group_last     (row_group_last),
    .group_tx_buffer    (group_tx_buffer),
    .group_rx_buffer    (group_rx_buffer),
    .group_weights      (group_weights),
    .hold               (hold),
    .last_cell_read     (last_cell_read),
    .grid_read_enable   (grid_read_enable),
    .grid_read_address  (grid_read_address),
    .grid_read_done     (grid_read_done),
    .grid_read_kind     (grid_read_kind),
    .grid_read_data     (grid_read_data),
    .address_valid      (address_valid),
    .address_block      (address_block),
    .address_element    (address_element),
    .address_group_last (address_group_last),
    .address_weight     (address_weight),
    .address_pass_now   (address_pass_now),
    .address_in_range   (address_in_range),
    .address_index      (address_index),
    .address_frac       (address_frac),
    .address_pass       (address_pass)
  );

  // ----------------------------------------------------------------------
  // Gather path
  // ----------------------------------------------------------------------

  logic [15:0]            bank_read;
  logic [15:0][7:0]       bank_word;
  logic [15:0]            read_valid;
  logic [15:0][31:0]      read_data;
  logic [LANES-1:0]       lane_served;
  logic [LANES-1:0][31:0] lane_sample;

  nf_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk              (clk),
    .rst              (rst),
    .address_valid    (address_valid),
    .address_element  (address_element),
    .address_pass_now (address_pass_now),
    .address_in_range (address_in_range),
    .address_index    (address_index),
    .address_pass     (address_pass),
    .bank_read        (bank_read),
    .bank_word        (bank_word),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .lane_served      (lane_served),
    .lane_sample      (lane_sample)
  );

  nf_sample_mem u_sample_mem (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bank_read     (bank_read),
    .bank_word     (bank_word),
    .write_valid   (sample_wr_valid),
    .write_address (sample_wr_addr),
    .write_data    (sample_wr_data),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic address_last;
  logic address_first;

  assign address_last  = address_valid & ~hold;
  assign address_first = (address_element == 2'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nf_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .address_valid    (address_valid),
      .address_last     (address_last),
      .address_first    (address_first),
      .address_in_range (address_in_range[lane]),
      .address_frac     (address_frac[lane]),
      .address_weight   (address_weight),
      .sample_served    (lane_served[lane]),
      .sample_data      (lane_sample[lane]),
      .sum_i            (blk_sum_i[19*lane +: 19]),
      .sum_q            (blk_sum_q[19*lane +: 19])
    );
  end

endmodule
