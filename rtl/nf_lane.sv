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
  logic [11:8] row_valid;
  logic [11:8] row_first;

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
      row_valid  <= {row_valid[10:8], pass_last[7]};
    end
  end

  always_ff @(posedge gated_clk) begin
    pass_first    <= {pass_first[6:1], address_first};
    pass_in_range <= {pass_in_range[6:1], address_in_range};
    row_first     <= {row_first[10:8], pass_first[7]};
  end

  // ----------------------------------------------------------------------
  // Weighted phasor, edges 1 to 7
  // ----------------------------------------------------------------------

  logic [14:0] rom_cosine;
  logic [14:0] rom_sine;
  logic [14:0] cosine_1;
  logic [14:0] sine_1;
  logic [15:0] weight_1;
  logic [2:0][20:0] cosine_part_2;
  logic [2:0][20:0] sine_part_2;
  logic [30:0] cosine_product_3;
  logic [30:0] sine_product_3;
  logic [14:0] phasor_c_4;
  logic [14:0] phasor_d_4;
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

  always_ff @(posedge gated_clk) begin
    cosine_1 <= rom_cosine;
    sine_1   <= rom_sine;
    weight_1 <= address_weight;

    // Each product is formed in three slices and summed at the next edge,
    // so that no stage holds a full multiplier.
    for (int part = 0; part < 3; part++) begin
      cosine_part_2[part] <= 21'(weight_1) * 21'(cosine_1[5*part +: 5]);
      sine_part_2[part]   <= 21'(weight_1) * 21'(sine_1[5*part +: 5]);
    end

    cosine_product_3 <= 31'(cosine_part_2[0]) + (31'(cosine_part_2[1]) << 5) + (31'(cosine_part_2[2]) << 10);
    sine_product_3   <= 31'(sine_part_2[0]) + (31'(sine_part_2[1]) << 5) + (31'(sine_part_2[2]) << 10);

    phasor_c_4 <= 15'((cosine_product_3 + 31'd32768) >> 16);
    phasor_d_4 <= 15'((sine_product_3 + 31'd32768) >> 16);

    phasor_c_5 <= phasor_c_4;
    phasor_d_5 <= phasor_d_4;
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
  // Rotation, edges 8 to 11
  // ----------------------------------------------------------------------

  logic signed [15:0] a_8;
  logic signed [15:0] b_8;
  logic signed [16:0] sum_ab_8;
  logic        [14:0] c_8;
  logic        [14:0] d_8;
  logic        [15:0] sum_cd_8;
  logic [2:0][20:0]   k1_part_9;
  logic [2:0][20:0]   k2_part_9;
  logic [2:0][22:0]   k3_part_9;
  logic signed [30:0] k1_10;
  logic signed [30:0] k2_10;
  logic signed [32:0] k3_rounded_10;
  logic signed [16:0] real_11;
  logic signed [16:0] imag_11;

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

    for (int part = 0; part < 3; part++) begin
      k1_part_9[part] <= 21'(a_8) * 21'(signed'({1'b0, c_8[5*part +: 5]}));
      k2_part_9[part] <= 21'(b_8) * 21'(signed'({1'b0, d_8[5*part +: 5]}));
    end
    k3_part_9[0] <= 23'(sum_ab_8) * 23'(signed'({1'b0, sum_cd_8[4:0]}));
    k3_part_9[1] <= 23'(sum_ab_8) * 23'(signed'({1'b0, sum_cd_8[9:5]}));
    k3_part_9[2] <= 23'(sum_ab_8) * 23'(signed'({1'b0, sum_cd_8[15:10]}));

    // k3 carries the rounding constant of im.
    k1_10         <= 31'(signed'(k1_part_9[0])) + (31'(signed'(k1_part_9[1])) <<< 5) + (31'(signed'(k1_part_9[2])) <<< 10);
    k2_10         <= 31'(signed'(k2_part_9[0])) + (31'(signed'(k2_part_9[1])) <<< 5) + (31'(signed'(k2_part_9[2])) <<< 10);
    k3_rounded_10 <= 33'(signed'(k3_part_9[0])) + (33'(signed'(k3_part_9[1])) <<< 5) + (33'(signed'(k3_part_9[2])) <<< 10)
                   + 33'sd16384;

    real_11 <= 17'((32'(k1_10) - 32'(k2_10) + 32'sd16384) >>> 15);
    imag_11 <= 17'((33'(k3_rounded_10) - 33'(k1_10) - 33'(k2_10)) >>> 15);
  end

  // ----------------------------------------------------------------------
  // Group sum, edge 12
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (row_valid[11]) begin
      if (row_first[11]) begin
        sum_i <= 19'(real_11);
        sum_q <= 19'(imag_11);
      end else begin
        sum_i <= sum_i + 19'(real_11);
        sum_q <= sum_q + 19'(imag_11);
      end
    end
  end

endmodule
