// ----------------------------------------------------------------------
// image_tb.sv
// Unit testbench of the image memory and drain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module image_tb;

  parameter int LANES = 4;

  localparam int BLOCKS      = 4096 / LANES;
  localparam int SUM_MAXIMUM = 262143;
  localparam int SUM_MINIMUM = -262144;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                blk_valid = 1'b0;
  logic [9:0]          blk_index = '0;
  logic                blk_overwrite = 1'b0;
  logic                blk_frame_end = 1'b0;
  logic [19*LANES-1:0] blk_sum_i = '0;
  logic [19*LANES-1:0] blk_sum_q = '0;
  logic                drain_busy;
  logic                img_valid;
  logic                img_last;
  logic [127:0]        img_data;
  logic                img_ready = 1'b0;
  logic                draining;
  logic                frame_done;

  always #0.5 clk = ~clk;

  nf_image_mem #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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

  // ======================================================================
  // Reference image
  // ======================================================================

  int  passed = 0;
  int  failed = 0;
  int  corrupt_block = -1;
  int  block_count = 0;
  int  saturations [4];
  int  ready_percent = 70;

  int  image_i [64][64];
  int  image_q [64][64];
  int  expect_i [64][64];
  int  expect_q [64][64];

  function automatic int saturate(longint value);
    if (value > 64'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (value < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return int'(value);
  endfunction

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: got %h, expected %h", name, actual, expected);
      end
    end
  endtask

  task automatic pixel_of(input int block, input int lane, output int x, output int y);
    if (LANES == 4) begin
      x = 4 * (block % 16) + lane;
      y = block / 16;
    end else begin
      x = 4 * (block % 16) + lane % 4;
      y = 2 * (block / 16) + lane / 4;
    end
  endtask

  // ----------------------------------------------------------------------
  // Block driver
  // ----------------------------------------------------------------------

  // Blocks come at least four cycles apart, as the lanes give them, and
  // a block whose macros the block before also used waits four cycles
  // more, as a new group does. Inputs change on the falling edge, away
  // from the gated clocks.
  int last_column = -1;
  int last_row    = -1;

  task automatic send_block(input int block, input bit overwrite, input bit frame_end,
                            input int sum_i [LANES], input int sum_q [LANES]);
    logic [19*LANES-1:0] packed_i;
    logic [19*LANES-1:0] packed_q;
    longint              total;
    int                  x;
    int                  y;

    if ((block % 2 == last_column) && (LANES == 8 || (block / 16) % 2 == last_row)) begin
      repeat (4) @(negedge clk);
    end
    last_column = block % 2;
    last_row    = (block / 16) % 2;

    for (int lane = 0; lane < LANES; lane++) begin
      packed_i[19 * lane +: 19] = 19'(sum_i[lane]);
      packed_q[19 * lane +: 19] = 19'(sum_q[lane]);
      pixel_of(block, lane, x, y);
      if (overwrite) begin
        image_i[y][x] = sum_i[lane];
        image_q[y][x] = sum_q[lane];
      end else begin
        total = longint'(image_i[y][x]) + longint'(sum_i[lane]);
        if (total > 64'sd2147483647) saturations[0]++;
        if (total < -64'sd2147483648) saturations[1]++;
        image_i[y][x] = saturate(total);
        total = longint'(image_q[y][x]) + longint'(sum_q[lane]);
        if (total > 64'sd2147483647) saturations[2]++;
        if (total < -64'sd2147483648) saturations[3]++;
        image_q[y][x] = saturate(total);
      end
    end

    // a wrong input that the reference does not see
    if (block_count == corrupt_block) begin
      packed_i[0] = !packed_i[0];
    end
    block_count++;

    blk_valid     = 1'b1;
    blk_index     = 10'(block);
    blk_overwrite = overwrite;
    blk_frame_end = frame_end;
    blk_sum_i     = packed_i;
    blk_sum_q     = packed_q;
    @(negedge clk);
    blk_valid     = 1'b0;
    blk_overwrite = 1'b0;
    blk_frame_end = 1'b0;
    blk_index     = 10'($urandom);
    blk_sum_i     = {(19*LANES){1'bx}};
    blk_sum_q     = {(19*LANES){1'bx}};
    repeat (3 + (($urandom % 4 == 0) ? $urandom % 4 : 0)) @(negedge clk);
  endtask

  task automatic random_group(input bit overwrite, input bit frame_end);
    int sum_i [LANES];
    int sum_q [LANES];
    for (int block = 0; block < BLOCKS; block++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sum_i[lane] = $urandom_range(SUM_MAXIMUM - SUM_MINIMUM) + SUM_MINIMUM;
        sum_q[lane] = $urandom_range(SUM_MAXIMUM - SUM_MINIMUM) + SUM_MINIMUM;
      end
      send_block(block, overwrite, frame_end && block == BLOCKS - 1, sum_i, sum_q);
    end
  endtask

  // ----------------------------------------------------------------------
  // Drain monitor
  // ----------------------------------------------------------------------

  // Hand-computed words are compared with the drained beat itself.
  logic [31:0] hand_i [int];
  logic [31:0] hand_q [int];

  int  beat = 0;
  int  frames_done = 0;
  bit  last_seen = 1'b0;
  int  hold_cycles = 0;

  always @(posedge clk) begin
    if (!rst && img_valid && img_ready) begin
      automatic int x = 2 * (beat % 32);
      automatic int y = beat / 32;
      check($sformatf("beat %0d I(%0d,%0d)", beat, x, y),         img_data[31:0],   expect_i[y][x]);
      check($sformatf("beat %0d Q(%0d,%0d)", beat, x, y),         img_data[63:32],  expect_q[y][x]);
      check($sformatf("beat %0d I(%0d,%0d)", beat, x + 1, y),     img_data[95:64],  expect_i[y][x + 1]);
      check($sformatf("beat %0d Q(%0d,%0d)", beat, x + 1, y),     img_data[127:96], expect_q[y][x + 1]);
      check($sformatf("beat %0d last", beat), 32'(img_last), 32'(beat == 2047));
      check_hand(x, y, img_data[31:0], img_data[63:32]);
      check_hand(x + 1, y, img_data[95:64], img_data[127:96]);
      if (beat == 2047) begin
        check("every hand word drained", 32'(hand_i.size()), 0);
      end
      beat       = (beat + 1) % 2048;
      last_seen  = img_last;
    end
    if (frame_done) begin
      frames_done++;
      check("frame_done after last beat", 32'(last_seen), 1);
      last_seen = 1'b0;
    end
  end

  // The sender must hold a beat until it is taken.
  logic         held_valid = 1'b0;
  logic [128:0] held_beat;

  always @(posedge clk) begin
    if (held_valid) begin
      check("beat held while not taken", 32'({img_valid, img_last, img_data} == {1'b1, held_beat}), 1);
    end
    held_valid <= img_valid && !img_ready;
    held_beat  <= {img_last, img_data};
  end

  // random img_ready with some long stalls
  always @(negedge clk) begin
    if (hold_cycles != 0) begin
      hold_cycles--;
      img_ready = 1'b0;
    end else if ($urandom % 500 == 0) begin
      hold_cycles = 20 + $urandom % 200;
      img_ready = 1'b0;
    end else begin
      img_ready = ($urandom % 100) < ready_percent;
    end
  end

  task automatic end_frame();
    expect_i = image_i;
    expect_q = image_q;
    hand_i.delete();
    hand_q.delete();
  endtask

  task automatic hand_word(input int x, input int y, input logic [31:0] word_i, input logic [31:0] word_q);
    hand_i[64 * y + x] = word_i;
    hand_q[64 * y + x] = word_q;
  endtask

  task automatic check_hand(input int x, input int y, input logic [31:0] word_i, input logic [31:0] word_q);
    if (hand_i.exists(64 * y + x)) begin
      check($sformatf("hand word I(%0d,%0d)", x, y), word_i, hand_i[64 * y + x]);
      check($sformatf("hand word Q(%0d,%0d)", x, y), word_q, hand_q[64 * y + x]);
      hand_i.delete(64 * y + x);
    end
  endtask

  task automatic wait_drain();
    int cycles = 0;
    @(negedge clk);
    check("drain_busy after frame end", 32'(drain_busy), 1);
    check("draining after frame end", 32'(draining), 1);
    while (drain_busy && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    check("drain_busy falls", 32'(drain_busy), 0);
  endtask

  task automatic wait_frame_done(input int count);
    int cycles = 0;
    while (frames_done < count && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    check("frames drained", 32'(frames_done), 32'(count));
    check("draining falls", 32'(draining), 0);
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================

  initial begin
    int sum_i [LANES];
    int sum_q [LANES];
    int rounds;

    void'($value$plusargs("corrupt=%d", corrupt_block));
    if ($test$plusargs("trace")) begin
      $dumpfile("image_tb.vcd");
      $dumpvars(0, image_tb);
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // ------------------------------------------------------------------
    // Frame 1: overwrite, two adding groups, hand-computed words
    // ------------------------------------------------------------------

    random_group(1'b1, 1'b0);
    random_group(1'b0, 1'b0);

    // block 5, lane 0 is pixel (20, 0) at either lane count
    sum_i = '{default: 0};
    sum_q = '{default: 0};
    sum_i[0] = 1000;
    sum_q[0] = -1;
    sum_i[1] = SUM_MAXIMUM;
    sum_q[1] = SUM_MINIMUM;
    send_block(5, 1'b1, 1'b0, sum_i, sum_q);
    sum_i[0] = 234;
    sum_q[0] = SUM_MINIMUM;
    sum_i[1] = SUM_MAXIMUM;
    sum_q[1] = SUM_MINIMUM;
    send_block(5, 1'b0, 1'b1, sum_i, sum_q);
    end_frame();
    hand_word(20, 0, 32'h0000_04D2, 32'hFFFB_FFFF);
    hand_word(21, 0, 32'h0007_FFFE, 32'hFFF8_0000);
    wait_drain();
    wait_frame_done(1);

    // ------------------------------------------------------------------
    // Frame 2: saturation in both directions, I and Q
    // ------------------------------------------------------------------

    // Blocks 0 to 3 take full-scale sums until every lane has saturated,
    // lanes 0 and 2 upwards in I and downwards in Q, lanes 1 and 3 the
    // other way. Blocks 0 and 1 then step back from each limit.
    random_group(1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i[lane] = (lane % 2 == 0) ? SUM_MAXIMUM : SUM_MINIMUM;
      sum_q[lane] = (lane % 2 == 0) ? SUM_MINIMUM : SUM_MAXIMUM;
    end
    for (int round = 0; round < 4 * 8200; round++) begin
      send_block(round % 4, 1'b0, 1'b0, sum_i, sum_q);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i[lane] = (lane % 2 == 0) ? -5 : 7;
      sum_q[lane] = (lane % 2 == 0) ? 9 : -3;
    end
    send_block(1, 1'b0, 1'b0, sum_i, sum_q);
    send_block(0, 1'b0, 1'b1, sum_i, sum_q);
    end_frame();
    check("positive saturation of I", 32'(saturations[0] > 0), 1);
    check("negative saturation of I", 32'(saturations[1] > 0), 1);
    check("positive saturation of Q", 32'(saturations[2] > 0), 1);
    check("negative saturation of Q", 32'(saturations[3] > 0), 1);
    hand_word(4, 0, 32'h7FFF_FFFA, 32'h8000_0009);
    hand_word(5, 0, 32'h8000_0007, 32'h7FFF_FFFC);
    hand_word(0, 0, 32'h7FFF_FFFA, 32'h8000_0009);
    hand_word(1, 0, 32'h8000_0007, 32'h7FFF_FFFC);
    wait_drain();

    // ------------------------------------------------------------------
    // Frame 3: next frame while the previous drain still sends
    // ------------------------------------------------------------------

    ready_percent = 30;
    random_group(1'b1, 1'b0);
    wait_frame_done(2);
    ready_percent = 90;
    random_group(1'b0, 1'b1);
    end_frame();
    wait_drain();
    wait_frame_done(3);

    $display("saturations: I up %0d, I down %0d, Q up %0d, Q down %0d",
             saturations[0], saturations[1], saturations[2], saturations[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "image memory test failed");
    end
    $finish(0);
  end

endmodule
