// ----------------------------------------------------------------------
// nf_delay.sv
// Corner reads, delay interpolation and pass plan
// ----------------------------------------------------------------------

module nf_delay #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   row_valid,
  input  logic [9:0]             row_block,
  input  logic [1:0]             row_element,
  input  logic                   row_group_last,
  input  logic                   group_tx_buffer,
  input  logic                   group_rx_buffer,
  input  logic [3:0][15:0]       group_weights,
  output logic                   hold,
  output logic                   last_cell_read,
  output logic                   grid_read_enable,
  output logic [3:0][6:0]        grid_read_address,
  input  logic                   grid_read_done,
  input  logic                   grid_read_kind,
  input  logic [3:0][63:0]       grid_read_data,
  output logic                   address_valid,
  output logic [9:0]             address_block,
  output logic [1:0]             address_element,
  output logic                   address_group_last,
  output logic [15:0]            address_weight,
  output logic [2:0]             address_pass_now,
  output logic [LANES-1:0]       address_in_range,
  output logic [LANES-1:0][9:0]  address_index,
  output logic [LANES-1:0][5:0]  address_frac,
  output logic [LANES-1:0][2:0]  address_pass
);

  localparam int ROWS  = LANES / 4;
  localparam int BLOCKS = 4096 / LANES;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Lane pairs (lane, other) with other < lane, in one vector
  function automatic int pair(input int lane, input int other);
    return lane * (lane - 1) / 2 + other;
  endfunction

  // ----------------------------------------------------------------------
  // Block geometry
  // ----------------------------------------------------------------------

  // Each helper takes the whole block number and reads only its own bits.
  /* verilator lint_off UNUSEDSIGNAL */

  // Cell row cy and the first lane's pixel row within it, fy, from y =
  // b div 16 at four lanes and y = 2 (b div 16) at eight
  function automatic logic [2:0] cell_y(input logic [9:0] block);
    return (LANES == 4) ? block[9:7] : block[8:6];
  endfunction

  function automatic logic [2:0] fine_y(input logic [9:0] block);
    return (LANES == 4) ? block[6:4] : {block[5:4], 1'b0};
  endfunction

  function automatic logic is_first(input logic [9:0] block, input logic [1:0] element);
    return (element == 2'd0) & ~block[0];
  endfunction

  // Node word of the corner that lies in grid bank {py, px}
  function automatic logic [4:0] node_word(input logic [9:0] block, input logic [1:0] bank);
    logic [2:0] half_x;
    logic [2:0] half_y;
    half_x = {1'b0, block[3:2]} + {2'b0, block[1] & ~bank[0]};
    half_y = {1'b0, cell_y(block)[2:1]} + {2'b0, cell_y(block)[0] & ~bank[1]};
    return 5'({half_y, 2'b00}) + 5'(half_y) + 5'(half_x);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Product of a signed value and a three-bit factor, as the term of
  // its low bit and the sum of the two others
  function automatic logic [23:0] low_term(input logic [23:0] value, input logic [2:0] factor);
    return factor[0] ? value : 24'd0;
  endfunction

  function automatic logic [23:0] high_terms(input logic [23:0] value, input logic [2:0] factor);
    logic [23:0] term_2;
    logic [23:0] term_4;
    term_2 = factor[1] ? (value << 1) : 24'd0;
    term_4 = factor[2] ? (value << 2) : 24'd0;
    return term_2 + term_4;
  endfunction

  // Number of set bits, as a balanced tree of small adders
  function automatic logic [2:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair_0;
    logic [1:0] pair_1;
    logic [1:0] pair_2;
    logic [1:0] pair_3;
    logic [2:0] half_0;
    logic [2:0] half_1;
    pair_0 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair_1 = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair_2 = {1'b0, bits[4]} + {1'b0, bits[5]};
    pair_3 = {1'b0, bits[6]} + {1'b0, bits[7]};
    half_0 = {1'b0, pair_0} + {1'b0, pair_1};
    half_1 = {1'b0, pair_2} + {1'b0, pair_3};
    return half_0 + half_1;
  endfunction

  // ----------------------------------------------------------------------
  // Row stages 1 to 14
  // ----------------------------------------------------------------------

  logic              shift;
  logic [14:1]       stage_valid;
  logic [14:1][9:0]  stage_block;
  logic [14:1][1:0]  stage_element;
  logic [14:1]       stage_group_last;

  assign shift = ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (shift) begin
      stage_valid <= {stage_valid[13:1], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      stage_block      <= {stage_block[13:1], row_block};
      stage_element    <= {stage_element[13:1], row_element};
      stage_group_last <= {stage_group_last[13:1], row_group_last};
    end
  end

  // ----------------------------------------------------------------------
  // Corner reads
  // ----------------------------------------------------------------------

  // The first row of each cell reads the transmit word as it enters
  // stage 1 and the receive word as it enters stage 2.
  logic tx_read;
  logic rx_read;

  assign tx_read          = shift & row_valid & is_first(row_block, row_element);
  assign rx_read          = shift & stage_valid[1] & is_first(stage_block[1], stage_element[1]);
  assign grid_read_enable = tx_read | rx_read;
  assign last_cell_read   = rx_read & (stage_block[1] == 10'(BLOCKS - 2));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (tx_read) begin
        grid_read_address[bank] = {1'b1, group_tx_buffer, node_word(row_block, 2'(bank))};
      end else begin
        grid_read_address[bank] = {1'b0, group_rx_buffer, node_word(stage_block[1], 2'(bank))};
      end
    end
  end

  // The transmit word leaves the read registers before the receive word
  // arrives, so it is kept here.
  logic [3:0][15:0] tx_word;

  always_ff @(posedge clk) begin
    if (grid_read_done && grid_read_kind) begin
      for (int bank = 0; bank < 4; bank++) begin
        tx_word[bank] <= grid_read_data[bank][15:0];
      end
    end
  end

  // Corners are kept per cell because a stall can hold the cell's rows
  // while the next cell's reads return. Corner {j, i} lies in bank
  // {j ^ cy[0], i ^ cx[0]}.
  logic [3:0][15:0] corner_tx;
  logic [3:0][63:0] corner_rx;
  logic [1:0]       corner_swap;

  assign corner_swap = {cell_y(stage_block[4])[0], stage_block[4][1]};

  always_ff @(posedge clk) begin
    if (shift && stage_valid[4] && is_first(stage_block[4], stage_element[4])) begin
      for (int corner = 0; corner < 4; corner++) begin
        corner_tx[corner] <= tx_word[2'(corner) ^ corner_swap];
        corner_rx[corner] <= grid_read_data[2'(corner) ^ corner_swap];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Leg sums and slopes, stages 6 and 7
  // ----------------------------------------------------------------------

  logic [3:0][15:0]   leg_rx;
  logic [3:0][16:0]   leg_6;
  logic        [16:0] base_left_7;
  logic        [16:0] base_right_7;
  logic signed [17:0] slope_left_7;
  logic signed [17:0] slope_right_7;

  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      leg_rx[corner] = corner_rx[corner][16*stage_element[5] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int corner = 0; corner < 4; corner++) begin
        leg_6[corner] <= 17'(corner_tx[corner]) + 17'(leg_rx[corner]);
      end
      base_left_7   <= leg_6[0];
      base_right_7  <= leg_6[1];
      slope_left_7  <= 18'(leg_6[2]) - 18'(leg_6[0]);
      slope_right_7 <= 18'(leg_6[3]) - 18'(leg_6[1]);
    end
  end

  // ----------------------------------------------------------------------
  // Column interpolation, stages 8 and 9
  // ----------------------------------------------------------------------

  // The three-term product and the base are summed in two halves at
  // stage 8 and whole at stage 9.
  logic [2:0]            fy_7;
  logic [ROWS-1:0][2:0]  factor_7;
  logic [ROWS-1:0][23:0] left_low_8;
  logic [ROWS-1:0][23:0] left_high_8;
  logic [ROWS-1:0][23:0] right_low_8;
  logic [ROWS-1:0][23:0] right_high_8;
  logic [ROWS-1:0][19:0] left_9;
  logic [ROWS-1:0][19:0] right_9;

  assign fy_7 = fine_y(stage_block[7]);

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      factor_7[row] = fy_7 + 3'(row);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int row = 0; row < ROWS; row++) begin
        left_low_8[row]   <= (24'(base_left_7) << 3) + low_term(24'(slope_left_7), factor_7[row]);
        left_high_8[row]  <= high_terms(24'(slope_left_7), factor_7[row]);
        right_low_8[row]  <= (24'(base_right_7) << 3) + low_term(24'(slope_right_7), factor_7[row]);
        right_high_8[row] <= high_terms(24'(slope_right_7), factor_7[row]);
        left_9[row]       <= 20'(left_low_8[row] + left_high_8[row]);
        right_9[row]      <= 20'(right_low_8[row] + right_high_8[row]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Row interpolation and rounding, stages 10 to 12
  // ----------------------------------------------------------------------

  // V + 32 = 8 (left + 4) + fx (right - left)
  logic signed [ROWS-1:0][20:0]  slope_10;
  logic        [ROWS-1:0][19:0]  left_rounded_10;
  logic        [LANES-1:0][2:0]  fx_10;
  logic        [LANES-1:0][23:0] delay_low_11;
  logic        [LANES-1:0][23:0] delay_high_11;
  logic        [LANES-1:0][16:0] delay_12;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fx_10[lane] = {stage_block[10][0], 2'(lane % 4)};
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int row = 0; row < ROWS; row++) begin
        slope_10[row]        <= 21'(right_9[row]) - 21'(left_9[row]);
        left_rounded_10[row] <= left_9[row] + 20'd4;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        delay_low_11[lane]  <= (24'(left_rounded_10[lane / 4]) << 3)
                             + low_term(24'(signed'(slope_10[lane / 4])), fx_10[lane]);
        delay_high_11[lane] <= high_terms(24'(signed'(slope_10[lane / 4])), fx_10[lane]);
        delay_12[lane]      <= 17'((delay_low_11[lane] + delay_high_11[lane]) >> 6);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pass plan, stages 13 and 14
  // ----------------------------------------------------------------------

  // Distinct words of a bank are numbered in order of their lowest lane,
  // and each lane is served in the pass of its word's number.
  logic [LANES-1:0]            in_range_12;
  logic [LANES-1:0]            first_12;
  logic [LANES-1:0][9:0]       index_13;
  logic [LANES-1:0][5:0]       frac_13;
  logic [LANES-1:0]            in_range_13;
  logic [LANES-1:0]            first_13;
  logic [PAIRS-1:0]            same_word_13;
  logic [PAIRS-1:0]            same_bank_13;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_range_12[lane] = ~delay_12[lane][16];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      first_12[lane] = in_range_12[lane];
      for (int other = 0; other < lane; other++) begin
        if (in_range_12[other] && (delay_12[lane][15:6] == delay_12[other][15:6])) begin
          first_12[lane] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int lane = 0; lane < LANES; lane++) begin
        index_13[lane]    <= delay_12[lane][15:6];
        frac_13[lane]     <= delay_12[lane][5:0];
        in_range_13[lane] <= in_range_12[lane];
        first_13[lane]    <= first_12[lane];
        for (int other = 0; other < lane; other++) begin
          same_word_13[pair(lane, other)] <= (delay_12[lane][15:6] == delay_12[other][15:6]);
          same_bank_13[pair(lane, other)] <= (delay_12[lane][9:6] == delay_12[other][9:6]);
        end
      end
    end
  end

  logic [LANES-1:0][2:0]       word_number;
  logic [LANES-1:0][9:0]       index_14;
  logic [LANES-1:0][5:0]       frac_14;
  logic [LANES-1:0]            in_range_14;
  logic [PAIRS-1:0]            same_word_14;
  logic [LANES-1:0]            first_14;
  logic [LANES-1:0][2:0]       number_14;

  logic [7:0] earlier;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      earlier = '0;
      for (int other = 0; other < lane; other++) begin
        earlier[other] = first_13[other] & same_bank_13[pair(lane, other)];
      end
      word_number[lane] = count_ones(earlier);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      index_14     <= index_13;
      frac_14      <= frac_13;
      in_range_14  <= in_range_13;
      same_word_14 <= same_word_13;
      first_14     <= first_13;
      number_14    <= word_number;
    end
  end

  logic [LANES-1:0][2:0] lane_pass;
  logic [7:1]            passes_above;
  logic [2:0]            extra_passes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pass[lane] = first_14[lane] ? number_14[lane] : 3'd0;
      for (int other = 0; other < lane; other++) begin
        if (first_14[other] && same_word_14[pair(lane, other)]) begin
          lane_pass[lane] = lane_pass[lane] | number_14[other];
        end
      end
    end
    for (int count = 1; count < 8; count++) begin
      passes_above[count] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_14[lane] && (number_14[lane] >= 3'(count))) begin
          passes_above[count] = 1'b1;
        end
      end
    end
    extra_passes = '0;
    for (int count = 1; count < 8; count++) begin
      if (passes_above[count]) begin
        extra_passes = 3'(count);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane address register, edge 0
  // ----------------------------------------------------------------------

  // The row is held for one extra cycle per further pass. Hold is a
  // register of its own because it enables every stage above.
  logic [2:0] passes_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid    <= 1'b0;
      hold             <= 1'b0;
      passes_left      <= '0;
      address_pass_now <= '0;
    end else if (shift) begin
      address_valid    <= stage_valid[14];
      hold             <= stage_valid[14] & (extra_passes != 3'd0);
      passes_left      <= stage_valid[14] ? extra_passes : 3'd0;
      address_pass_now <= '0;
    end else begin
      hold             <= (passes_left != 3'd1);
      passes_left      <= passes_left - 3'd1;
      address_pass_now <= address_pass_now + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      address_block      <= stage_block[14];
      address_element    <= stage_element[14];
      address_group_last <= stage_group_last[14];
      address_weight     <= group_weights[stage_element[14]];
      address_in_range   <= in_range_14;
      address_index      <= index_14;
      address_frac       <= frac_14;
      address_pass       <= lane_pass;
    end
  end

endmodule
