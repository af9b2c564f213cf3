// ----------------------------------------------------------------------
// nf_image_mem.sv
// Image read-modify-write and drain
// ----------------------------------------------------------------------

module nf_image_mem #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 blk_valid,
  input  logic [9:0]           blk_index,
  input  logic                 blk_overwrite,
  input  logic                 blk_frame_end,
  input  logic [19*LANES-1:0]  blk_sum_i,
  input  logic [19*LANES-1:0]  blk_sum_q,
  output logic                 drain_busy,

  output logic                 img_valid,
  output logic                 img_last,
  output logic [127:0]         img_data,
  input  logic                 img_ready,

  output logic                 draining,
  output logic                 frame_done
);

  localparam int UNITS = LANES / 4;

  function automatic logic [32:0] widened_sum(input logic [31:0] base, input logic [18:0] sum);
    return {base[31], base} + {{14{sum[18]}}, sum};
  endfunction

  function automatic logic [31:0] saturated(input logic [32:0] total);
    if (total[32] != total[31]) begin
      return total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return total[31:0];
  endfunction

  // ----------------------------------------------------------------------
  // Block placement
  // ----------------------------------------------------------------------

  // A block covers one quad at 4 lanes and two quads of adjacent rows at
  // 8, always in the macros of one quad column parity.
  logic [3:0] block_targets;
  logic [7:0] block_address;

  always_comb begin
    block_targets = '0;
    if (UNITS == 1) begin
      block_targets[{blk_index[4], blk_index[0]}] = 1'b1;
      block_address = {blk_index[9:5], blk_index[3:1]};
    end else begin
      block_targets[{1'b0, blk_index[0]}] = 1'b1;
      block_targets[{1'b1, blk_index[0]}] = 1'b1;
      block_address = {blk_index[8:4], blk_index[3:1]};
    end
  end

  // ----------------------------------------------------------------------
  // Block registers
  // ----------------------------------------------------------------------

  logic                sums_clk;
  logic [19*LANES-1:0] sum_i;
  logic [19*LANES-1:0] sum_q;
  logic [3:0]          held_targets;
  logic                held_row;
  logic                held_column;
  logic [7:0]          held_address;
  logic                held_overwrite;
  logic                held_frame_end;
  logic                rmw_stage1;
  logic                rmw_stage2;
  logic                rmw_stage3;
  logic                rmw_stage4;

  nf_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (blk_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sum_i          <= blk_sum_i;
    sum_q          <= blk_sum_q;
    held_targets   <= block_targets;
    held_row       <= blk_index[4];
    held_column    <= blk_index[0];
    held_address   <= block_address;
    held_overwrite <= blk_overwrite;
    held_frame_end <= blk_frame_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_stage1 <= 1'b0;
      rmw_stage2 <= 1'b0;
      rmw_stage3 <= 1'b0;
      rmw_stage4 <= 1'b0;
    end else begin
      rmw_stage1 <= blk_valid;
      rmw_stage2 <= rmw_stage1;
      rmw_stage3 <= rmw_stage2;
      rmw_stage4 <= rmw_stage3;
    end
  end

  // The held block is used up to its write, four cycles after it came,
  // and a new block may be taken on that edge if it reads other macros.
  always_ff @(posedge clk) begin
    if (!rst) begin
      block_spacing: assert (!(blk_valid && (rmw_stage1 || rmw_stage2 || rmw_stage3)));
      macro_spacing: assert (!(blk_valid && rmw_stage4 && ((block_targets & held_targets) != 4'd0)));
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [3:0]        macro_ce;
  logic [3:0]        macro_we;
  logic [7:0]        macro_address [4];
  logic [255:0]      macro_rdata [4];
  logic [255:0]      read_word [4];
  logic [3:0]        read_capture;
  logic [255:0]      write_word [UNITS];
  logic [3:0]        read_hit;
  logic [3:0]        write_hit;
  logic [3:0]        drain_hit;
  logic [7:0]        drain_address;

  assign read_hit  = (blk_valid && !blk_overwrite) ? block_targets : 4'd0;
  assign write_hit = rmw_stage4 ? held_targets : 4'd0;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic         read_clk;
    logic [255:0] read_register;

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce[macro]     <= 1'b0;
        macro_we[macro]     <= 1'b0;
        read_capture[macro] <= 1'b0;
      end else begin
        macro_ce[macro]     <= read_hit[macro] || write_hit[macro] || drain_hit[macro];
        macro_we[macro]     <= write_hit[macro];
        read_capture[macro] <= macro_ce[macro] && !macro_we[macro];
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit[macro]) begin
        macro_address[macro] <= held_address;
      end else if (read_hit[macro]) begin
        macro_address[macro] <= block_address;
      end else if (drain_hit[macro]) begin
        macro_address[macro] <= drain_address;
      end
    end

    nf_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[macro]),
      .we    (macro_we[macro]),
      .addr  (macro_address[macro]),
      .wdata (write_word[(UNITS == 1) ? 0 : macro / 2]),
      .rdata (macro_rdata[macro])
    );

    // read register beside the macro
    nf_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_capture[macro] || rst),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= macro_rdata[macro];
    end

    assign read_word[macro] = read_register;
  end

  // ----------------------------------------------------------------------
  // Add and saturate
  // ----------------------------------------------------------------------

  // The word to add to is taken straight from the macro outputs into a
  // register of its own, in the same cycle as the read registers. The
  // sums are added at the next edge and saturated at the one after.
  logic previous_clk;
  logic total_clk;
  logic write_clk;

  nf_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (rmw_stage2 || rst),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  nf_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (rmw_stage3 || rst),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  nf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rmw_stage4 || rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [255:0]     previous;
    logic [7:0][32:0] total;

    // Group 0 of a frame writes the sums alone.
    always_ff @(posedge previous_clk) begin
      if (held_overwrite) begin
        previous <= '0;
      end else if (UNITS == 1) begin
        previous <= macro_rdata[{held_row, held_column}];
      end else begin
        previous <= macro_rdata[{1'(unit), held_column}];
      end
    end

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
      localparam int LANE = 4 * unit + pixel;

      always_ff @(posedge total_clk) begin
        total[2 * pixel]     <= widened_sum(previous[64 * pixel +: 32], sum_i[19 * LANE +: 19]);
        total[2 * pixel + 1] <= widened_sum(previous[64 * pixel + 32 +: 32], sum_q[19 * LANE +: 19]);
      end

      always_ff @(posedge write_clk) begin
        write_word[unit][64 * pixel +: 32]      <= saturated(total[2 * pixel]);
        write_word[unit][64 * pixel + 32 +: 32] <= saturated(total[2 * pixel + 1]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------

  logic         drain_reading;
  logic [9:0]   issue_word;
  logic         issue;
  logic         issue_delay1;
  logic         issue_delay2;
  logic [1:0]   ahead;
  logic [1:0]   landed;
  logic [10:0]  beat;
  logic [1:0]   head_macro;
  logic [127:0] second_half;
  logic         available;
  logic         depart;
  logic         release_word;
  logic         output_load;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic [127:0] beat_data;

  // A word is read into the read register of its macro, and consecutive
  // words of a row use the two macros of that row. The upper half of the
  // head word is copied aside while its lower half waits, so the read
  // register is free as soon as the lower half leaves. With two words
  // ahead the drain then runs at one beat a cycle.
  //
  // img_ready arrives late, so it reaches only the output and skid
  // registers beside the pins, and only at their data inputs. A beat
  // departs whenever the skid register is empty, and the skid register
  // takes it when the output register is held.
  assign output_load  = img_ready || !img_valid;
  assign available    = beat[0] || landed != 2'd0;
  assign depart       = available && !skid_valid;
  assign release_word = depart && !beat[0];
  assign issue        = drain_reading && ahead != 2'd2;
  assign drain_address = {issue_word[9:5], issue_word[3:1]};
  assign head_macro   = {beat[5], beat[1]};

  always_comb begin
    drain_hit = '0;
    if (issue) begin
      drain_hit[{issue_word[4], issue_word[0]}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy    <= 1'b0;
      draining      <= 1'b0;
      drain_reading <= 1'b0;
      issue_word    <= '0;
      issue_delay1  <= 1'b0;
      issue_delay2  <= 1'b0;
      ahead         <= '0;
      landed        <= '0;
      beat          <= '0;
      img_valid     <= 1'b0;
      img_last      <= 1'b0;
      skid_valid    <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      if (blk_valid && blk_frame_end) begin
        drain_busy <= 1'b1;
        draining   <= 1'b1;
      end else if (release_word && beat == 11'd2046) begin
        drain_busy <= 1'b0;
      end

      // Both counters wrap to 0 at the end of a drain, so a drain may
      // start while the last beats of the one before still wait.
      if (rmw_stage4 && held_frame_end) begin
        drain_reading <= 1'b1;
      end else if (issue && issue_word == 10'd1023) begin
        drain_reading <= 1'b0;
      end
      if (issue) begin
        issue_word <= issue_word + 10'd1;
      end
      if (depart) begin
        beat <= beat + 11'd1;
      end

      issue_delay1 <= issue;
      issue_delay2 <= issue_delay1;
      ahead        <= ahead + {1'b0, issue} - {1'b0, release_word};
      landed       <= landed + {1'b0, issue_delay2} - {1'b0, release_word};

      if (output_load) begin
        img_valid  <= skid_valid || depart;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          img_last <= skid_last;
        end else if (depart) begin
          img_last <= beat == 11'd2047;
        end
      end else if (depart) begin
        skid_valid <= 1'b1;
      end

      frame_done <= img_valid && img_ready && img_last;
      if (img_valid && img_ready && img_last) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!beat[0]) begin
      second_half <= read_word[head_macro][255:128];
    end
  end

  // ----------------------------------------------------------------------
  // Output and skid registers
  // ----------------------------------------------------------------------

  logic output_clk;
  logic skid_clk;

  assign beat_data = beat[0] ? second_half : read_word[head_macro][127:0];

  nf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (depart || rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat == 11'd2047;
  end

  // A clock gate's enable is due ahead of the tree below it, so img_ready
  // selects the data instead, and the gate stops the clock only while no
  // beat waits.
  nf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (skid_valid || available || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      img_data <= skid_valid ? skid_data : beat_data;
    end
  end

endmodule
