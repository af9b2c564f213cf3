// ----------------------------------------------------------------------
// unpacker_tb.sv
// Unpacker sample writes across a reset testbench
// ----------------------------------------------------------------------

module unpacker_tb;

  // ----------------------------------------------------------------------
  // Clock, reset and unit
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_last  = 1'b0;
  logic [511:0] in_data  = '0;
  logic         in_ready;
  logic         sample_wr_valid;
  logic [7:0]   sample_wr_addr;
  logic [511:0] sample_wr_data;
  logic         grid_wr_valid;

  nf_unpacker u_unpacker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .enable          (1'b1),
    .tx_loaded       (),
    .tx_loaded_buf   (),
    .tx_first        (),
    .tx_last         (),
    .tx_groups_m1    (),
    .rx_loaded       (),
    .rx_loaded_buf   (),
    .rx_weights      (),
    .trace_loaded    (),
    .grid_wr_valid   (grid_wr_valid),
    .grid_wr_bank    (),
    .grid_wr_addr    (),
    .grid_wr_data    (),
    .grid_wr_ready   (1'b1),
    .sample_wr_valid (sample_wr_valid),
    .sample_wr_addr  (sample_wr_addr),
    .sample_wr_data  (sample_wr_data),
    .tx_buf_free     (2'b11),
    .rx_buf_free     (2'b11),
    .sample_free     (1'b1),
    .tx_header       (),
    .block_error     (),
    .discarding      ()
  );

  // ----------------------------------------------------------------------
  // Write monitor
  // ----------------------------------------------------------------------

  logic         reset_at_edge = 1'b1;
  logic [511:0] trace [256];
  int           writes = 0;
  int           written = 0;
  int           failed = 0;

  always @(posedge clk) begin
    reset_at_edge <= rst;
  end

  // A write shown after an edge with the reset asserted would reach the
  // sample memory while the unpacker itself is cleared.
  always @(negedge clk) begin
    if (sample_wr_valid && reset_at_edge) begin
      $display("sample write to %0d after a reset edge", sample_wr_addr);
      failed++;
    end else if (sample_wr_valid) begin
      if (sample_wr_addr !== 8'(writes) || sample_wr_data !== trace[writes[7:0]]) begin
        $display("sample write %0d: address %0d, data %h", writes, sample_wr_addr, sample_wr_data[31:0]);
        failed++;
      end
      writes++;
      written++;
    end
  end

  // ----------------------------------------------------------------------
  // Stream
  // ----------------------------------------------------------------------

  // Called at a falling edge, and returns at the falling edge after the
  // rising edge that took the beat.
  task automatic send(input logic [511:0] data, input logic last);
    logic taken;
    in_valid = 1'b1;
    in_data  = data;
    in_last  = last;
    do begin
      taken = in_ready;
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    in_last  = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [511:0] header(input logic [3:0] kind, input logic first);
    header = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    header[3:0]   = kind;
    header[8]     = first;
    header[21:16] = 6'd1;
  endfunction

  // A null block and a first transmit grid, which the restart rule needs
  // before it takes a trace.
  task automatic open_frame();
    send(header(4'd0, 1'b0), 1'b1);
    send(header(4'd1, 1'b1), 1'b0);
    for (int beat = 0; beat < 3; beat++) begin
      send(header(4'd0, 1'b0), beat == 2);
    end
    idle(40);
  endtask

  // A trace block, with a reset after the given number of payload beats
  // while the next beat is held valid.
  task automatic trace_block(input int reset_after);
    for (int beat = 0; beat < 256; beat++) begin
      trace[beat] = header(4'($urandom), 1'($urandom));
    end
    writes = 0;
    send(header(4'd3, 1'b0), 1'b0);
    for (int beat = 0; beat < 256; beat++) begin
      if (beat == reset_after) begin
        in_data = trace[beat];
        rst     = 1'b1;
        repeat (6) @(negedge clk);
        rst = 1'b0;
        idle(4);
        return;
      end
      send(trace[beat], beat == 255);
    end
    idle(8);
    if (writes != 256) begin
      $display("trace block gave %0d sample writes, expected 256", writes);
      failed++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    // Whole traces, then resets at the first, a random and the last beat
    open_frame();
    trace_block(256);
    for (int round = 0; round < 3; round++) begin
      int cut;
      cut = round == 0 ? 0 : round == 1 ? 1 + int'($urandom_range(253)) : 255;
      open_frame();
      trace_block(cut);
      open_frame();
      trace_block(256);
    end

    $display("%0d sample writes, %0d failed", written, failed);
    if (failed != 0) begin
      $display("BENCH FAIL unpacker sample writes");
      $error("unpacker sample writes differ from the plan");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $error("watchdog: the stream did not finish");
    $finish;
  end

endmodule
