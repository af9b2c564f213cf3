// ----------------------------------------------------------------------
// nf_lane.sv
// Phase rotation and group accumulation of one lane
// ----------------------------------------------------------------------

module nf_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        address_valid,
  input  logic        address_last,
  input  logic        address_first,
  input  logic        address_in_range,
  input  logic [5:0]  address_frac,
  input  logic [15:0] address_weight,
  input  logic        sample_served,
  input  logic [31:0] sample_data,
  output logic [18:0] sum_i,
  output logic [18:0] sum_q
);

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic        gated_clk;
  logic        lane_enable;
  logic [7:1]  pass_valid;
  logic [7:1]  pass_last;
  logic [7:1]  pass_first;
  logic [7:1]  pass_in_range;
  logic [13:8] row_valid;
  logic [13:8] row_first;

  assign lane_enable = rst | address_valid | (|pass_valid) | (|row_valid);

  nf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Pass and row flags
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_valid <= '0;
      pass_last  <= '0;
      row_valid  <= '0;
    end else begin
      pass_valid <= {pass_valid[6:1], address_valid};
      pass_last  <= {pass_last[6:1], address_last};
      row_valid  <= {row_valid[12:8], pass_last[7]};
    end
  end

  always_ff @(posedge gated_clk) begin
    pass_first    <= {pass_first[6:1], address_first};
    pass_in_range <= {pass_in_range[6:1], address_in_range};
    row_first     <= {row_first[12:8], pass_first[7]};
  end

  // ----------------------------------------------------------------------
  // Weighted phasor, edges 1 to 7
  // ----------------------------------------------------------------------

  logic [14:0] rom_cosine;
  logic [14:0] rom_sine;
  logic [14:0] cosine_1;
  logic [14:0] sine_1;
  logic [15:0] weight_1;
  logic [3:0][19:0] cosine_part_2;
  logic [3:0][19:0] sine_part_2;
  logic [1:0][23:0] cosine_pair_3;
  logic [1:0][23:0] sine_pair_3;
  logic [30:0] cosine_product_4;
  logic [30:0] sine_product_4;
  logic [14:0] phasor_c_5;
  logic [14:0] phasor_d_5;
  logic [14:0] phasor_c_6;
  logic [14:0] phasor_d_6;
  logic [14:0] phasor_c_7;
  logic [14:0] phasor_d_7;

  nf_phasor_rom u_phasor_rom (
    .frac   (address_frac),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // Each product is formed in four-bit slices, summed in pairs and then
  // whole, so that no stage holds more than one short multiplier or adder.
  always_ff @(posedge gated_clk) begin
    cosine_1 <= rom_cosine;
    sine_1   <= rom_sine;
    weight_1 <= address_weight;

    for (int part = 0; part < 4; part++) begin
      cosine_part_2[part] <= 20'(weight_1) * 20'(4'(cosine_1 >> (4 * part)));
      sine_part_2[part]   <= 20'(weight_1) * 20'(4'(sine_1 >> (4 * part)));
    end

    for (int pair = 0; pair < 2; pair++) begin
      cosine_pair_3[pair] <= 24'(cosine_part_2[2 * pair]) + (24'(cosine_part_2[2 * pair + 1]) << 4);
      sine_pair_3[pair]   <= 24'(sine_part_2[2 * pair]) + (24'(sine_part_2[2 * pair + 1]) << 4);
    end

    cosine_product_4 <= 31'(cosine_pair_3[0]) + (31'(cosine_pair_3[1]) << 8);
    sine_product_4   <= 31'(sine_pair_3[0]) + (31'(sine_pair_3[1]) << 8);

    phasor_c_5 <= 15'((cosine_product_4 + 31'd32768) >> 16);
    phasor_d_5 <= 15'((sine_product_4 + 31'd32768) >> 16);

    phasor_c_6 <= phasor_c_5;
    phasor_d_6 <= phasor_d_5;
    phasor_c_7 <= phasor_c_6;
    phasor_d_7 <= phasor_d_6;
  end

  // ----------------------------------------------------------------------
  // Rotator input, edge 7
  // ----------------------------------------------------------------------

  // Loaded only in the pass that serves this lane, so it keeps the sample
  // through the row's later passes.
  logic [31:0] sample_7;

  always_ff @(posedge gated_clk) begin
    if (sample_served) begin
      sample_7 <= sample_data;
    end
  end

  // ----------------------------------------------------------------------
  // Rotation, edges 8 to 13
  // ----------------------------------------------------------------------

  logic signed [15:0]       a_8;
  logic signed [15:0]       b_8;
  logic signed [16:0]       sum_ab_8;
  logic        [14:0]       c_8;
  logic        [14:0]       d_8;
  logic        [15:0]       sum_cd_8;
  logic [3:0][20:0]         k1_part_9;
  logic [3:0][20:0]         k2_part_9;
  logic [3:0][21:0]         k3_part_9;
  logic [1:0][24:0]         k1_pair_10;
  logic [1:0][24:0]         k2_pair_10;
  logic [1:0][25:0]         k3_pair_10;
  logic signed [30:0]       k1_11;
  logic signed [30:0]       k2_11;
  logic signed [32:0]       k3_rounded_11;
  logic signed [16:0]       real_12;
  logic        [31:0]       k1_k2_12;
  logic        [31:0]       k3_rounded_12;
  logic signed [16:0]       real_13;
  logic signed [16:0]       imag_13;

  // Out-of-range lanes contribute zero, and their sample register may
  // never have been loaded.
  always_ff @(posedge gated_clk) begin
    if (pass_in_range[7]) begin
      a_8      <= sample_7[15:0];
      b_8      <= sample_7[31:16];
      sum_ab_8 <= 17'(signed'(sample_7[15:0])) + 17'(signed'(sample_7[31:16]));
    end else begin
      a_8      <= '0;
      b_8      <= '0;
      sum_ab_8 <= '0;
    end
    c_8      <= phasor_c_7;
    d_8      <= phasor_d_7;
    sum_cd_8 <= 16'(phasor_c_7) + 16'(phasor_d_7);

    for (int part = 0; part < 4; part++) begin
      k1_part_9[part] <= 21'(a_8) * 21'(signed'({1'b0, 4'(c_8 >> (4 * part))}));
      k2_part_9[part] <= 21'(b_8) * 21'(signed'({1'b0, 4'(d_8 >> (4 * part))}));
      k3_part_9[part] <= 22'(sum_ab_8) * 22'(signed'({1'b0, sum_cd_8[4 * part +: 4]}));
    end

    for (int pair = 0; pair < 2; pair++) begin
      k1_pair_10[pair] <= 25'(signed'(k1_part_9[2 * pair])) + (25'(signed'(k1_part_9[2 * pair + 1])) <<< 4);
      k2_pair_10[pair] <= 25'(signed'(k2_part_9[2 * pair])) + (25'(signed'(k2_part_9[2 * pair + 1])) <<< 4);
      k3_pair_10[pair] <= 26'(signed'(k3_part_9[2 * pair])) + (26'(signed'(k3_part_9[2 * pair + 1])) <<< 4);
    end

    // k3 carries the rounding constant of im.
    k1_11         <= 31'(signed'(k1_pair_10[0])) + (31'(signed'(k1_pair_10[1])) <<< 8);
    k2_11         <= 31'(signed'(k2_pair_10[0])) + (31'(signed'(k2_pair_10[1])) <<< 8);
    k3_rounded_11 <= 33'(signed'(k3_pair_10[0])) + (33'(signed'(k3_pair_10[1])) <<< 8) + 33'sd16384;

    // Only bits 31:15 of re and im are kept, so 32 bits of each sum serve.
    real_12       <= 17'((32'(k1_11) - 32'(k2_11) + 32'sd16384) >>> 15);
    k1_k2_12      <= 32'(k1_11) + 32'(k2_11);
    k3_rounded_12 <= 32'(k3_rounded_11);

    real_13 <= real_12;
    imag_13 <= 17'((k3_rounded_12 - k1_k2_12) >> 15);
  end

  // ----------------------------------------------------------------------
  // Group sum, edge 14
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (row_valid[13]) begin
      if (row_first[13]) begin
        sum_i <= 19'(real_13);
        sum_q <= 19'(imag_13);
      end else begin
        sum_i <= sum_i + 19'(real_13);
        sum_q <= sum_q + 19'(imag_13);
      end
    end
  end

endmodule
