// ----------------------------------------------------------------------
// needlefish_bf_tb.sv
// Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module needlefish_bf_tb;

  // --------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_TX_CYCLES  = 12'h00C;
  localparam logic [11:0] ADDR_STALLS     = 12'h010;
  localparam logic [11:0] ADDR_FRAMES     = 12'h014;
  localparam logic [11:0] ADDR_ERRORS     = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;

  localparam logic [23:0] ID_UPPER        = 24'h4E4601;

  localparam int STREAM_WORDS  = 4096;
  localparam int IMAGE_BEATS   = 2048;
  localparam int IMAGE_LIMIT   = 4;
  localparam int HEADER_LIMIT  = 256;
  localparam logic [127:0] UNLOADED = {4{32'hDEADBEEF}};

  localparam logic [3:0] OP_BEAT  = 4'd0;
  localparam logic [3:0] OP_TRACE = 4'd1;
  localparam logic [3:0] OP_CHECK = 4'd2;
  localparam logic [3:0] OP_EVENT = 4'd3;
  localparam logic [3:0] OP_END   = 4'd15;

  localparam int EVENT_RESET_HOLD     = 1;
  localparam int EVENT_RESET_DRAIN    = 2;
  localparam int EVENT_PRESET         = 3;
  localparam int EVENT_APB_TRIALS     = 4;
  localparam int EVENT_STATUS_COMPUTE = 5;
  localparam int EVENT_STATUS_DRAIN   = 6;
  localparam int EVENT_ENABLE_TEST    = 7;
  localparam int EVENT_RESET_PLAIN    = 8;
  localparam int EVENT_REGISTERS      = 9;
  localparam int EVENT_PAUSE          = 10;

  // Outputs may still be high this many cycles after rst_n falls.
  localparam int RESET_ACT_CYCLES = 8;
  // The clk domain stays in reset at least 48 cycles after rst_n rises.
  localparam int RESET_HOLD_CYCLES = 40;

  localparam int REFUSAL_TRIALS = 19;

  // --------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_last   = 1'b0;
  logic [511:0] in_data   = '0;
  wire          in_ready;
  wire          img_valid;
  wire          img_last;
  wire  [127:0] img_data;
  logic         img_ready = 1'b0;
  logic         pclk      = 1'b0;
  logic         presetn   = 1'b0;
  logic [11:0]  paddr     = '0;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [31:0]  pwdata    = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  needlefish_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .img_valid (img_valid),
    .img_last  (img_last),
    .img_data  (img_data),
    .img_ready (img_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------
  // Run settings and case files
  // --------------------------------------------------------------------

  string       test_name     = "workload";
  int unsigned seed          = 1;
  real         period_ns     = 0.941;
  real         clk_high_ns   = 0.470;
  int          lanes         = 0;
  bit          random_gaps   = 1'b0;
  bit          random_ready  = 1'b0;
  longint      watchdog_cycles = 400000;
  bit          check_waits   = 1'b0;

  logic [527:0] stream_mem [0:STREAM_WORDS-1];
  logic [127:0] image_mem  [0:IMAGE_LIMIT*IMAGE_BEATS-1];
  int           image_count = 0;

  // --------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------

  longint      cycle          = 0;
  bit          init_done      = 1'b0;
  longint      fall_cycle     = 0;
  longint      rise_cycle     = 0;
  realtime     rise_time      = 0.0;
  int          clk_resets     = 0;

  int unsigned gap_state      = 32'h1;
  int unsigned ready_state    = 32'h1;

  int          requests       = 0;
  int          served         = 0;
  int          request_position = 0;
  bit          stream_done    = 1'b0;
  longint      beats_taken    = 0;
  bit          expect_header  = 1'b1;
  longint      transmit_accept_cycle = 0;
  int          transmit_elements     = 0;
  int          header_count   = 0;
  longint      header_accept [HEADER_LIMIT] = '{default: 0};
  longint      drain_start [IMAGE_LIMIT] = '{default: 0};

  int          image_index    = 0;
  int          beat_index     = 0;
  int          truncated      = 0;
  bit          img_hold       = 1'b0;
  longint      first_valid_cycle = 0;
  bit          last_valid     = 1'b0;
  bit          last_ready     = 1'b0;
  logic [127:0] last_data     = '0;
  logic        last_last      = 1'b0;

  int          check_number   = 0;
  logic [31:0] frames_seen    = '0;
  logic [31:0] errors_seen    = '0;

  longint      clk_first_ps   = 0;
  longint      clk_period_ps  = 0;
  longint      pclk_first_ps  = 0;
  longint      pclk_period_ps = 0;
  longint      reset_falls [$] = '{0};

  // --------------------------------------------------------------------
  // Failure and pass
  // --------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------
  // Random numbers and trace samples
  // --------------------------------------------------------------------

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Same hash as tests/gen_cases.py.
  function automatic logic [31:0] sample_hash(input logic [31:0] seed_value,
                                              input logic [31:0] element,
                                              input logic [31:0] index);
    logic [31:0] x;
    x = seed_value * 32'h9E3779B1 + element * 32'h85EBCA77 + index * 32'hC2B2AE3D;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x * 32'h2545F491;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [31:0] sample_word(input logic [31:0] seed_value,
                                              input logic [15:0] mode,
                                              input logic [31:0] value,
                                              input logic [31:0] element,
                                              input logic [31:0] index);
    logic [31:0] h;
    h = sample_hash(seed_value, element, index);
    case (mode)
      16'd0:   return h;
      16'd1:   return value;
      16'd2:   return {h[1] ? 16'h8000 : 16'h7FFF, h[0] ? 16'h8000 : 16'h7FFF};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [511:0] trace_beat(input logic [511:0] params, input int p);
    logic [511:0] beat;
    logic [31:0]  element;
    element = 32'(params[95:80]) + 32'(p / 64);
    for (int k = 0; k < 16; k++) begin
      beat[32*k +: 32] = sample_word(params[31:0], params[79:64], params[63:32], element,
                                     32'(16 * (p % 64) + k));
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // --------------------------------------------------------------------

  task automatic clk_loop();
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  // pclk starts at an odd phase to stay clear of clk edges.
  task automatic pclk_loop();
    #3.7;
    forever begin
      #5.0 pclk = ~pclk;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  task automatic watchdog();
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog after %0d clk cycles, %0d images received", watchdog_cycles,
                   image_index));
  endtask

  // --------------------------------------------------------------------
  // Edge grids of both clocks
  // --------------------------------------------------------------------

  // $realtime is read into a variable first, since Verilator takes it in
  // whole time units inside a cast.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Rising edges of each clock lie on a fixed grid, measured here over
  // its first three edges.
  task automatic measure_grids();
    longint second_ps;
    @(posedge clk) clk_first_ps = now_ps();
    @(posedge clk) second_ps = now_ps();
    clk_period_ps = second_ps - clk_first_ps;
    @(posedge clk);
    if (now_ps() - second_ps != clk_period_ps) fail("clk edges off their grid");
    @(posedge pclk) pclk_first_ps = now_ps();
    @(posedge pclk) second_ps = now_ps();
    pclk_period_ps = second_ps - pclk_first_ps;
    @(posedge pclk);
    if (now_ps() - second_ps != pclk_period_ps) fail("pclk edges off their grid");
  endtask

  // The count-th rising edge after t. With at_edge, an edge at t itself
  // counts, as when an input changes in the same step as the clock.
  function automatic longint edge_after(input longint t_ps, input longint first_ps,
                                        input longint period_ps, input int count,
                                        input bit at_edge);
    longint index;
    if (t_ps < first_ps) begin
      index = 0;
    end else begin
      index = (t_ps - first_ps) / period_ps;
      if (!at_edge || first_ps + index * period_ps != t_ps) index++;
    end
    return first_ps + (index + longint'(count) - 1) * period_ps;
  endfunction

  function automatic longint clk_edge(input longint t_ps, input int count, input bit at_edge);
    return edge_after(t_ps, clk_first_ps, clk_period_ps, count, at_edge);
  endfunction

  function automatic longint pclk_edge(input longint t_ps, input int count, input bit at_edge);
    return edge_after(t_ps, pclk_first_ps, pclk_period_ps, count, at_edge);
  endfunction

  // --------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------

  // Starts at a pclk falling edge; returns at the falling edge after completion.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] rdata,
                              output bit error, output int waits, output bit aborted);
    longint setup_ps = 0;
    string  wait_fault = "";
    if (check_waits) setup_ps = pclk_edge(now_ps(), 1, 1'b0);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    waits   = 0;
    aborted = 1'b0;
    rdata   = 32'h0;
    error   = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #1.0;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      if (pready !== 1'b0) fail($sformatf("pready unknown at address %03h", address));
      if (check_waits && wait_fault == "" && (pslverr !== 1'b0 || prdata !== 32'h0))
        wait_fault = $sformatf("pslverr %b, prdata %08h in wait state %0d at address %03h",
                               pslverr, prdata, waits + 1, address);
      @(negedge pclk);
      waits++;
      if (waits > 500) fail($sformatf("APB access to %03h never completed", address));
    end
    if (!aborted) begin
      if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
        fail($sformatf("APB response unknown at address %03h", address));
      rdata = prdata;
      error = pslverr;
      if (error && !write && rdata !== 32'h0)
        fail($sformatf("refused read of %03h returned %08h", address, rdata));
      if (check_waits) check_wait_states(write, address, setup_ps, waits, error);
      if (wait_fault != "") fail(wait_fault);
      @(negedge pclk);
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // Wait states
  // --------------------------------------------------------------------

  function automatic bit clk_register(input logic [11:0] address);
    return address[11:2] >= ADDR_CTRL[11:2] && address[11:2] <= ADDR_ERRORS[11:2];
  endfunction

  function automatic bit refused_by_address(input bit write, input logic [11:0] address);
    if (address[11:2] > ADDR_IRQ_ENABLE[11:2]) return 1'b1;
    return write && (address[11:2] == ADDR_ID[11:2] ||
                     (address[11:2] >= ADDR_STATUS[11:2] && address[11:2] <= ADDR_ERRORS[11:2]));
  endfunction

  function automatic string count_text(input int early, input int late);
    if (early == late) return $sformatf("%0d", early);
    return $sformatf("%0d to %0d", early, late);
  endfunction

  // Edges are counted from the one that ends the setup phase. A clk reset
  // is seen at the third pclk edge after the third clk edge after rst_n
  // falls. Both bounds are kept, since a change in the step of an edge may
  // be taken at that edge or a cycle later.
  task automatic reset_refusal_waits(input longint setup_ps, input int waits, output int early,
                                     output int late);
    longint end_ps;
    longint seen_early_ps;
    longint seen_late_ps;
    end_ps = setup_ps + longint'(waits) * pclk_period_ps;
    early = 0;
    late = 0;
    for (int n = reset_falls.size() - 1; n >= 0; n--) begin
      seen_early_ps = pclk_edge(clk_edge(reset_falls[n], 3, 1'b1), 3, 1'b1);
      seen_late_ps  = pclk_edge(clk_edge(reset_falls[n], 3, 1'b0), 3, 1'b0);
      if (seen_early_ps <= end_ps) begin
        if (seen_early_ps > setup_ps) early = int'((seen_early_ps - setup_ps) / pclk_period_ps);
        if (seen_late_ps > setup_ps) late = int'((seen_late_ps - setup_ps) / pclk_period_ps);
        break;
      end
    end
  endtask

  // The request leaves at edge 2 and is answered at the fourth pclk edge
  // after the fifth clk edge that follows.
  task automatic answer_waits(input longint setup_ps, output int early, output int late);
    longint request_ps;
    request_ps = setup_ps + pclk_period_ps;
    early = int'((pclk_edge(clk_edge(request_ps, 5, 1'b1), 4, 1'b1) - setup_ps) / pclk_period_ps);
    late  = int'((pclk_edge(clk_edge(request_ps, 5, 1'b0), 4, 1'b0) - setup_ps) / pclk_period_ps);
  endtask

  task automatic check_wait_states(input bit write, input logic [11:0] address,
                                   input longint setup_ps, input int waits, input bit error);
    int    early = 0;
    int    late = 0;
    string outcome;
    string direction;
    outcome   = error ? "refused" : "answered";
    direction = write ? "write" : "read";
    if (error && clk_register(address) && !refused_by_address(write, address))
      reset_refusal_waits(setup_ps, waits, early, late);
    else if (!error && clk_register(address))
      answer_waits(setup_ps, early, late);
    if (waits < early || waits > late)
      fail($sformatf("%s %s of %03h took %0d wait states, expected %s", outcome, direction,
                     address, waits, count_text(early, late)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output bit error);
    int waits;
    bit aborted;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, data, error, waits, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output bit error);
    logic [31:0] unused;
    int waits;
    bit aborted;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, unused, error, waits, aborted);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s refused", name));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data,
                            input string name);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s refused", name));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input bit refuse, input string name);
    bit error;
    apb_write(address, data, error);
    if (error !== refuse)
      fail($sformatf("write of %08h to %s %s", data, name, refuse ? "not refused" : "refused"));
  endtask

  task automatic expect_irq(input bit level, input string when);
    repeat (3) @(negedge pclk);
    if (irq !== level) fail($sformatf("irq %b, expected %b, %s", irq, level, when));
  endtask

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  task automatic clk_reset_pulse(input real low_ns);
    rst_n = 1'b0;
    reset_falls.push_back(now_ps());
    fall_cycle = cycle;
    #(low_ns);
    rst_n = 1'b1;
    rise_cycle = cycle;
    rise_time = $realtime;
    clk_resets++;
    frames_seen = '0;
    errors_seen = '0;

    // drain cut by the reset
    if (beat_index != 0) begin
      truncated++;
      image_index++;
      beat_index = 0;
    end
  endtask

  // Polls CTRL until the clk domain answers; every answered read must be exact.
  task automatic wait_clk_ready(output logic [31:0] ctrl);
    bit error;
    int polls = 0;
    do begin
      apb_read(ADDR_CTRL, ctrl, error);
      polls++;
      if (polls > 200) fail("clk domain never left reset");
    end while (error);
  endtask

  task automatic clk_recover();
    logic [31:0] ctrl;
    wait_clk_ready(ctrl);
    if (ctrl !== 32'h0) fail($sformatf("CTRL read %08h after clk reset", ctrl));
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
  endtask

  // in_ready and img_valid stay low while the clk domain is in reset
  always @(negedge clk) begin
    if (init_done) begin
      if (clk_resets > 0 && cycle >= fall_cycle + RESET_ACT_CYCLES &&
          (!rst_n || cycle <= rise_cycle + RESET_HOLD_CYCLES)) begin
        if (in_ready !== 1'b0 || img_valid !== 1'b0)
          fail($sformatf("in_ready %b, img_valid %b during clk reset", in_ready, img_valid));
      end else if ($isunknown(in_ready) || $isunknown(img_valid)) begin
        fail("in_ready or img_valid unknown");
      end
    end
  end

  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    rst_n = 1'b1;
    rise_cycle = cycle;
    rise_time = $realtime;
    clk_recover();
    init_done = 1'b1;
  endtask

  // --------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------

  // Called at a clk falling edge; returns at the falling edge after the beat is taken.
  task automatic send_beat(input logic [511:0] data, input bit last);
    while (random_gaps && xorshift(gap_state) % 4 == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data  = data;
    in_last  = last;
    forever begin
      if (in_ready === 1'b1) begin
        if (expect_header && data[3:0] == 4'd1) begin
          header_count++;
          if (header_count < HEADER_LIMIT) header_accept[header_count] = cycle + 1;
          if (transmit_accept_cycle == 0) begin
            transmit_accept_cycle = cycle + 1;
            transmit_elements = 4 * (int'(data[21:16]) + 1);
          end
        end
        expect_header = last;
        beats_taken++;
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic stream_driver();
    int position = 0;
    logic [527:0] word;
    @(negedge clk);
    forever begin
      word = stream_mem[position];
      case (word[527:524])
        OP_BEAT: send_beat(word[511:0], word[512]);
        OP_TRACE: begin
          for (int p = int'(word[111:96]); p < int'(word[111:96]) + int'(word[127:112]); p++)
            send_beat(trace_beat(word[511:0], p),
                      word[512] && p == int'(word[111:96]) + int'(word[127:112]) - 1);
        end
        OP_CHECK, OP_EVENT: begin
          in_valid = 1'b0;
          request_position = position;
          requests++;
          wait (served == requests);
          @(negedge clk);
        end
        OP_END: begin
          in_valid = 1'b0;
          stream_done = 1'b1;
          return;
        end
        default: fail($sformatf("bad stream word %0d", position));
      endcase
      position++;
    end
  endtask

  // --------------------------------------------------------------------
  // Image stream
  // --------------------------------------------------------------------

  task automatic compare_beat();
    logic [127:0] expected;
    int x;
    int y;
    if (image_index >= image_count)
      fail($sformatf("image beat %0d beyond the %0d expected images", beat_index, image_count));
    expected = image_mem[image_index * IMAGE_BEATS + beat_index];
    if (img_data !== expected) begin
      for (int word = 0; word < 4; word++) begin
        if (img_data[32*word +: 32] !== expected[32*word +: 32]) begin
          x = 2 * (beat_index % 32) + word / 2;
          y = beat_index / 32;
          fail($sformatf("image %0d beat %0d pixel (%0d, %0d) %s expected %0d got %0d",
                         image_index, beat_index, x, y, word % 2 ? "Q" : "I",
                         $signed(expected[32*word +: 32]), $signed(img_data[32*word +: 32])));
        end
      end
    end
    if (img_last !== (beat_index == IMAGE_BEATS - 1))
      fail($sformatf("img_last %b on beat %0d of image %0d", img_last, beat_index, image_index));
    beat_index++;
    if (beat_index == IMAGE_BEATS) begin
      beat_index = 0;
      image_index++;
    end
  endtask

  always @(negedge clk) begin
    if (init_done) begin
      if (first_valid_cycle == 0 && img_valid === 1'b1) first_valid_cycle = cycle;
      if (img_valid === 1'b1 && beat_index == 0 && image_index < IMAGE_LIMIT &&
          drain_start[image_index] == 0)
        drain_start[image_index] = cycle;

      // held beat must not change
      if (last_valid && !last_ready && rst_n && cycle > rise_cycle + RESET_HOLD_CYCLES + 10) begin
        if (img_valid !== 1'b1 || img_data !== last_data || img_last !== last_last)
          fail($sformatf("image beat %0d changed before it was taken", beat_index));
      end

      if (img_hold) img_ready = 1'b0;
      else if (random_ready) img_ready = xorshift(ready_state) % 2 == 0;
      else img_ready = 1'b1;

      if (img_valid === 1'b1 && img_ready) compare_beat();

      last_valid = img_valid === 1'b1;
      last_ready = img_ready;
      last_data  = img_data;
      last_last  = img_last;
    end
  end

  // --------------------------------------------------------------------
  // Check points
  // --------------------------------------------------------------------

  task automatic check_counters(input logic [527:0] word);
    int          images;
    logic [31:0] frames;
    logic [31:0] errors;
    logic [31:0] stalls;
    logic [31:0] groups;
    int          header;
    int          image;
    logic [31:0] value;
    longint      floor_cycles;
    longint      ceiling_cycles;
    logic [31:0] events;

    images = int'(word[31:0]);
    frames = word[63:32];
    errors = word[95:64];
    stalls = lanes == 4 ? word[127:96] : word[159:128];
    groups = word[191:160];
    header = int'(word[223:192]);
    image  = int'(word[255:224]);

    wait (image_index >= images && beat_index == 0);
    repeat (64) @(negedge clk);

    read_expect(ADDR_FRAMES, frames, '1, $sformatf("FRAMES at check %0d", check_number));
    read_expect(ADDR_ERRORS, errors, '1, $sformatf("ERRORS at check %0d", check_number));
    read_expect(ADDR_STALLS, stalls, '1, $sformatf("STALLS at check %0d", check_number));
    read_value(ADDR_TX_CYCLES, value, "TX_CYCLES");
    if (groups == 0 && value != 0)
      fail($sformatf("TX_CYCLES %0d with no transmit since reset", value));

    // Every group sweeps, and every group after the first waits for its 256 trace beats.
    floor_cycles = longint'(groups) * 16384 / lanes + longint'(stalls);
    if (groups > 1) floor_cycles += (longint'(groups) - 1) * 256;
    if (longint'(value) < floor_cycles)
      fail($sformatf("TX_CYCLES %0d below %0d for %0d groups", value, floor_cycles, groups));

    // The count starts no earlier than the header's acceptance at the port and ends
    // before the frame's image write, so before the drain's first beat.
    if (image > 0 && header > 0 && header < HEADER_LIMIT && image <= IMAGE_LIMIT) begin
      ceiling_cycles = drain_start[image - 1] - header_accept[header];
      if (drain_start[image - 1] == 0 || header_accept[header] == 0)
        fail($sformatf("transmit header %0d or drain of image %0d not seen", header, image - 1));
      if (longint'(value) > ceiling_cycles)
        fail($sformatf("TX_CYCLES %0d above %0d, from header %0d to the drain of image %0d",
                       value, ceiling_cycles, header, image - 1));
      $display("check %0d: TX_CYCLES %0d within %0d to %0d", check_number, value,
               floor_cycles, ceiling_cycles);
    end

    // Without input gaps a transmit needs little beyond its floor, a pipeline fill per
    // group and its first group's loads, but may first wait for the previous drain.
    ceiling_cycles = floor_cycles + longint'(groups) * 600 + 3000;
    if (!random_gaps && longint'(value) > ceiling_cycles)
      fail($sformatf("TX_CYCLES %0d above %0d for %0d groups", value, ceiling_cycles, groups));

    // FRAME and ERROR since the last check point
    if (test_name != "registers" && test_name != "preset") begin
      read_value(ADDR_IRQ_STATUS, events, "IRQ_STATUS");
      if (events[0] !== (frames != frames_seen) || events[1] !== (errors != errors_seen))
        fail($sformatf("IRQ_STATUS %08h at check %0d after %0d frames and %0d errors",
                       events, check_number, frames - frames_seen, errors - errors_seen));
      write_expect(ADDR_IRQ_STATUS, 32'h3, 1'b0, "IRQ_STATUS");
    end
    frames_seen = frames;
    errors_seen = errors;
    $display("check %0d: images %0d, FRAMES %0d, ERRORS %0d, STALLS %0d, TX_CYCLES %0d",
             check_number, image_index, frames, errors, stalls, value);

    run_check_hook(stalls, value);
    check_number++;
  endtask

  task automatic run_check_hook(input logic [31:0] stalls, input logic [31:0] tx_cycles);
    longint transmit_cycles;
    longint bound;
    if (test_name == "workload") begin
      transmit_cycles = first_valid_cycle - transmit_accept_cycle;
      bound = 20000 + 1120000 / lanes;
      $display("FIGURE transmit_cycles %0d", transmit_cycles);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE transmit_elements %0d", transmit_elements);
      $display("FIGURE conflict_stalls %0d", stalls);
      if (transmit_accept_cycle == 0 || first_valid_cycle <= transmit_accept_cycle)
        fail("transmit start or first image beat not seen");
      if (transmit_elements != 256) fail($sformatf("%0d elements sent", transmit_elements));
      if (transmit_cycles > bound)
        fail($sformatf("transmit took %0d cycles, bound %0d", transmit_cycles, bound));
    end else if (test_name == "registers") begin
      registers_check_hook();
    end else if (test_name == "preset" && check_number == 1) begin
      read_expect(ADDR_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after the frame that presetn crossed");
      expect_irq(1'b0, "with IRQ_ENABLE cleared by presetn");
      write_expect(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
      expect_irq(1'b1, "with FRAME enabled");
      write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS");
      read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing FRAME");
      expect_irq(1'b0, "after clearing FRAME");
    end
  endtask

  // --------------------------------------------------------------------
  // Events: resets in mid-traffic
  // --------------------------------------------------------------------

  // rst_n in mid-block while the sender holds the next beat valid
  task automatic event_reset_hold(input int low_ns);
    logic [31:0] data;
    bit error;

    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL before reset");
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before reset");

    @(negedge clk);
    fork
      clk_reset_pulse(real'(low_ns));
    join_none
    served++;

    #100.0;
    apb_read(ADDR_CTRL, data, error);
    if (!error) fail("CTRL read during clk reset not refused");
    read_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS.CLK_RESET during clk reset");

    wait (rst_n);
    apb_read(ADDR_CTRL, data, error);
    if (!error && data !== 32'h0) fail($sformatf("first CTRL read after reset gave %08h", data));
    clk_recover();
    read_expect(ADDR_IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after clk reset");
    write_expect(ADDR_IRQ_STATUS, 32'h4, 1'b0, "IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing CLK_RESET");
  endtask

  // rst_n while an image is being sent
  task automatic event_reset_drain(input int beats);
    logic [31:0] data;
    bit error;
    int truncated_before;

    wait (beat_index >= beats);
    read_expect(ADDR_FRAMES, 32'h1, '1, "FRAMES before reset");
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS in the drain");
    if (beat_index == 0) fail("drain ended before the reset");

    truncated_before = truncated;
    clk_reset_pulse(20 * period_ns);
    apb_read(ADDR_FRAMES, data, error);
    if (!error && data !== 32'h0) fail($sformatf("first FRAMES read after reset gave %08h", data));
    clk_recover();
    if (truncated != truncated_before + 1) fail("reset did not end the drain");
    read_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after reset");
    read_expect(ADDR_IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after reset in a drain");
    write_expect(ADDR_IRQ_STATUS, 32'h4, 1'b0, "IRQ_STATUS");
    served++;
  endtask

  // presetn alone in mid-frame, with a CTRL write in flight
  task automatic event_preset(input int low_cycles);
    logic [31:0] unused;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    read_expect(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.FRAME before presetn");
    expect_irq(1'b1, "before presetn");

    @(negedge pclk);
    fork
      apb_transfer(1'b1, ADDR_CTRL, 32'h1, unused, error, waits, aborted);
      begin
        #15.0;
        presetn = 1'b0;
      end
    join
    repeat (2) @(negedge pclk);
    repeat (low_cycles) begin
      @(negedge pclk);
      #1.0;
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0 || irq !== 1'b0)
        fail($sformatf("pready %b pslverr %b prdata %08h irq %b during presetn", pready,
                       pslverr, prdata, irq));
    end
    @(negedge pclk);
    presetn = 1'b1;

    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, waits, aborted);
    if (!error && data !== {ID_UPPER, 8'(lanes)})
      fail($sformatf("first ID read after presetn gave %08h", data));
    apb_read(ADDR_IRQ_ENABLE, data, error);
    if (!error && data !== 32'h0) fail($sformatf("IRQ_ENABLE %08h after presetn", data));
    read_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after presetn");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after presetn");
    read_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after presetn");
    expect_irq(1'b0, "after presetn");
    served++;
  endtask

  // --------------------------------------------------------------------
  // Events: APB against clk resets
  // --------------------------------------------------------------------

  // One access with rst_n falling offset_ns after its setup phase begins.
  task automatic reset_trial(input bit write, input real offset_ns, input real low_ns,
                             output bit error, output logic [31:0] data,
                             output realtime start);
    int waits;
    bit aborted;
    @(negedge pclk);
    start = $realtime;
    fork
      apb_transfer(write, ADDR_CTRL, 32'h1, data, error, waits, aborted);
      begin
        #(offset_ns);
        clk_reset_pulse(low_ns);
      end
    join
  endtask

  task automatic event_apb_trials();
    logic [31:0] data;
    logic [31:0] ctrl;
    bit error;
    realtime start;
    realtime finish;
    real     baseline;
    real     offset;
    real     low;
    int      trials = 24;
    int      read_refused = 0;
    int      write_refused = 0;
    int      waits;
    bit      aborted;

    // latency of an undisturbed clk register read
    @(negedge pclk);
    start = $realtime;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, waits, aborted);
    baseline = $realtime - start;
    if (error || data !== 32'h1) fail("CTRL read before the trials");

    for (int trial = 0; trial < trials; trial++) begin
      offset = real'(trial) * (baseline + 30.0) / real'(trials);
      low = (trial % 2 == 0 ? 3 : 25 + trial) * period_ns;

      // read of CTRL = 1: answered means the value before the reset
      reset_trial(1'b0, offset, low, error, data, start);
      if (error) begin
        read_refused++;
      end else if (start + baseline <= rise_time + 48 * period_ns) begin
        if (data !== 32'h1)
          fail($sformatf("read trial %0d at %0.1f ns answered %08h", trial, offset, data));
      end else if (data !== 32'h1 && data !== 32'h0) begin
        fail($sformatf("read trial %0d at %0.1f ns answered %08h", trial, offset, data));
      end
      wait (rst_n);
      wait_clk_ready(ctrl);
      if (ctrl !== 32'h0) fail($sformatf("CTRL %08h after read trial %0d", ctrl, trial));

      // write of CTRL = 1 from 0: refused means no effect
      reset_trial(1'b1, offset, low, error, data, start);
      if (error) write_refused++;
      wait (rst_n);
      wait_clk_ready(ctrl);
      if (error && ctrl !== 32'h0)
        fail($sformatf("write trial %0d at %0.1f ns refused but took effect", trial, offset));
      if (ctrl !== 32'h0 && ctrl !== 32'h1)
        fail($sformatf("CTRL %08h after write trial %0d", ctrl, trial));
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
      read_expect(ADDR_CTRL, 32'h1, '1, "CTRL between trials");
    end

    $display("apb_reset: %0d read trials, %0d refused; %0d write trials, %0d refused",
             trials, read_refused, trials, write_refused);
    if (read_refused == 0 || read_refused == trials || write_refused == 0 ||
        write_refused == trials)
      fail("trials did not reach both outcomes");
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
    served++;
  endtask

  // --------------------------------------------------------------------
  // Events: registers and status
  // --------------------------------------------------------------------

  task automatic event_registers();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    logic [11:0] unmapped [5] = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_TX_CYCLES, ADDR_STALLS,
                                   ADDR_FRAMES, ADDR_ERRORS};

    // reset values
    read_expect(ADDR_ID, {ID_UPPER, 8'(lanes)}, '1, "ID");
    read_expect(12'h003, {ID_UPPER, 8'(lanes)}, '1, "ID at byte address 3");
    read_expect(ADDR_STATUS, 32'h4, '1, "STATUS after reset");
    read_expect(ADDR_TX_CYCLES, 32'h0, '1, "TX_CYCLES after reset");
    read_expect(ADDR_STALLS, 32'h0, '1, "STALLS after reset");
    read_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after reset");
    read_expect(ADDR_ERRORS, 32'h0, '1, "ERRORS after reset");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after power-up");

    // pclk registers answer in the first access cycle, clk registers later
    foreach (read_only[n]) begin
      @(negedge pclk);
      apb_transfer(1'b0, read_only[n], 32'h0, data, error, waits, aborted);
      if (read_only[n] == ADDR_ID && waits != 0) fail("ID read took wait states");
      if (read_only[n] != ADDR_ID && waits == 0)
        fail($sformatf("clk register %03h answered without wait states", read_only[n]));
    end
    @(negedge pclk);
    apb_transfer(1'b0, ADDR_IRQ_ENABLE, 32'h0, data, error, waits, aborted);
    if (waits != 0) fail("IRQ_ENABLE read took wait states");
    @(negedge pclk);
    apb_transfer(1'b1, ADDR_IRQ_STATUS, 32'h0, data, error, waits, aborted);
    if (waits != 0 || error) fail("IRQ_STATUS write took wait states or was refused");

    // refused accesses
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], data, error);
      if (!error) fail($sformatf("read of unmapped %03h not refused", unmapped[n]));
      write_expect(unmapped[n], 32'hFFFFFFFF, 1'b1, $sformatf("unmapped %03h", unmapped[n]));
    end
    foreach (read_only[n])
      write_expect(read_only[n], 32'h12345677, 1'b1, $sformatf("read-only %03h", read_only[n]));
    read_expect(ADDR_ID, {ID_UPPER, 8'(lanes)}, '1, "ID after write");
    read_expect(ADDR_STATUS, 32'h4, '1, "STATUS after write");
    read_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after write");
    read_expect(ADDR_ERRORS, 32'h0, '1, "ERRORS after write");
    read_expect(ADDR_TX_CYCLES, 32'h0, '1, "TX_CYCLES after write");
    read_expect(ADDR_STALLS, 32'h0, '1, "STALLS after write");

    // read and write
    write_expect(ADDR_CTRL, 32'hFFFFFFFE, 1'b0, "CTRL");
    read_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL.ENABLE after writing 0");
    write_expect(ADDR_CTRL, 32'hFFFFFFFF, 1'b0, "CTRL");
    read_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL.ENABLE after writing 1");
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE after writing ones");
    write_expect(ADDR_IRQ_ENABLE, 32'h5, 1'b0, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after writing 5");

    // status cleared, irq quiet
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "with nothing pending");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    served++;
  endtask

  task automatic registers_check_hook();
    if (check_number == 0) begin
      read_expect(ADDR_STATUS, 32'h0, '1, "STATUS when idle");
      read_expect(ADDR_IRQ_STATUS, 32'h3, '1, "IRQ_STATUS after a frame and an error");
      expect_irq(1'b0, "with IRQ_ENABLE 0");
      write_expect(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE");
      expect_irq(1'b0, "with only CLK_RESET enabled");
      write_expect(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
      expect_irq(1'b1, "with FRAME enabled");
      write_expect(ADDR_IRQ_ENABLE, 32'h2, 1'b0, "IRQ_ENABLE");
      expect_irq(1'b1, "with ERROR enabled");
      write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS");
      read_expect(ADDR_IRQ_STATUS, 32'h2, '1, "IRQ_STATUS after clearing FRAME");
      expect_irq(1'b1, "with ERROR pending");
      write_expect(ADDR_IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS");
      read_expect(ADDR_IRQ_STATUS, 32'h2, '1, "IRQ_STATUS after writing 0");
      write_expect(ADDR_IRQ_STATUS, 32'h2, 1'b0, "IRQ_STATUS");
      read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing ERROR");
      expect_irq(1'b0, "after clearing ERROR");
      write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
    end else if (check_number == 1) begin
      read_expect(ADDR_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after the second frame");
      expect_irq(1'b1, "with FRAME pending");
      write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS");
      expect_irq(1'b0, "after clearing FRAME");
    end else begin
      read_expect(ADDR_STATUS, 32'h4, '1, "STATUS after the last reset");
      read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS at the end");
    end
  endtask

  task automatic event_status_compute(input int wait_cycles);
    served++;
    repeat (wait_cycles) @(negedge clk);
    read_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS in a group");
  endtask

  task automatic event_status_drain(input int wait_cycles);
    img_hold = 1'b1;
    wait (img_valid === 1'b1);
    repeat (wait_cycles) @(negedge clk);
    read_expect(ADDR_STATUS, 32'h2, 32'h7, "STATUS in a held drain");
    img_hold = 1'b0;
    served++;
  endtask

  task automatic event_enable_test(input int wait_cycles);
    longint taken_before;
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    read_expect(ADDR_CTRL, 32'h0, '1, "CTRL after clearing ENABLE");
    repeat (4) @(negedge clk);
    taken_before = beats_taken;
    served++;
    repeat (wait_cycles) @(negedge clk);
    if (beats_taken - taken_before > 2)
      fail($sformatf("%0d beats taken with ENABLE clear", beats_taken - taken_before));
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
  endtask

  // A CTRL read with rst_n falling in 2.5 ns steps from 20 ns before its
  // setup phase begins to 25 ns after, so that the APB side first sees
  // the reset at each edge of the transfer in turn.
  task automatic refusal_trials();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int refused [6] = '{default: 0};
    int answered = 0;

    for (int trial = 0; trial < REFUSAL_TRIALS; trial++) begin
      @(negedge pclk);
      fork
        begin
          #(2.5 * real'(trial));
          @(negedge clk);
          clk_reset_pulse(20 * period_ns);
        end
        begin
          repeat (2) @(negedge pclk);
          apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, waits, aborted);
        end
      join
      if (!error && data !== 32'h1)
        fail($sformatf("CTRL read of trial %0d answered %08h across a clk reset", trial, data));
      if (error) refused[waits < 5 ? waits : 5]++;
      else answered++;
      clk_recover();
    end

    $display("refusal trials: %0d answered, %0d, %0d, %0d, %0d and %0d refused after 0 to 4 waits",
             answered, refused[0], refused[1], refused[2], refused[3], refused[4]);
    for (int count = 0; count < 5; count++) begin
      if (refused[count] == 0)
        fail($sformatf("no trial refused its CTRL read after %0d wait states", count));
    end
  endtask

  task automatic event_reset_plain(input int low_cycles);
    logic [31:0] ctrl;
    refusal_trials();
    write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
    clk_reset_pulse(low_cycles * period_ns);
    wait_clk_ready(ctrl);
    if (ctrl !== 32'h0) fail($sformatf("CTRL %08h after clk reset", ctrl));
    read_expect(ADDR_STATUS, 32'h4, '1, "STATUS after clk reset");
    read_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after clk reset");
    read_expect(ADDR_ERRORS, 32'h0, '1, "ERRORS after clk reset");
    read_expect(ADDR_TX_CYCLES, 32'h0, '1, "TX_CYCLES after clk reset");
    read_expect(ADDR_STALLS, 32'h0, '1, "STALLS after clk reset");
    read_expect(ADDR_IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after clk reset");
    expect_irq(1'b1, "with CLK_RESET pending");
    write_expect(ADDR_IRQ_STATUS, 32'h4, 1'b0, "IRQ_STATUS");
    expect_irq(1'b0, "after clearing CLK_RESET");
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    served++;
  endtask

  task automatic event_pause(input int idle_cycles);
    repeat (idle_cycles) @(negedge clk);
    served++;
  endtask

  task automatic handle_event(input logic [527:0] word);
    int kind;
    int argument;
    kind = int'(word[31:0]);
    argument = int'(word[63:32]);
    case (kind)
      EVENT_RESET_HOLD:     event_reset_hold(argument);
      EVENT_RESET_DRAIN:    event_reset_drain(argument);
      EVENT_PRESET:         event_preset(argument);
      EVENT_APB_TRIALS:     event_apb_trials();
      EVENT_STATUS_COMPUTE: event_status_compute(argument);
      EVENT_STATUS_DRAIN:   event_status_drain(argument);
      EVENT_ENABLE_TEST:    event_enable_test(argument);
      EVENT_RESET_PLAIN:    event_reset_plain(argument);
      EVENT_REGISTERS:      event_registers();
      EVENT_PAUSE:          event_pause(argument);
      default:              fail($sformatf("unknown event %0d", kind));
    endcase
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  task automatic load_cases();
    string stream_file;
    string image_file;
    stream_file = $sformatf("tests/cases/%s_stream.hex", test_name);
    image_file  = $sformatf("tests/cases/%s_images.hex", test_name);
    foreach (stream_mem[n]) stream_mem[n] = {OP_END, 524'h0};
    foreach (image_mem[n]) image_mem[n] = UNLOADED;
    $readmemh(stream_file, stream_mem);
    $readmemh(image_file, image_mem);
    foreach (stream_mem[n]) begin
      if (stream_mem[n][527:524] == OP_CHECK && int'(stream_mem[n][31:0]) > image_count)
        image_count = int'(stream_mem[n][31:0]);
    end
    if (stream_mem[0][527:524] == OP_END) fail($sformatf("no stream in %s", stream_file));
    if (image_count > IMAGE_LIMIT) fail("too many images");
    if (image_count == 0 || image_mem[image_count * IMAGE_BEATS - 1] === UNLOADED)
      fail($sformatf("%s holds fewer images than expected", image_file));
  endtask

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    gap_state   = seed * 32'h9E3779B1 | 32'h1;
    ready_state = seed * 32'h85EBCA77 | 32'h1;
    random_gaps  = test_name == "backpressure";
    random_ready = test_name == "backpressure";
    watchdog_cycles = test_name == "workload" ? 800000 : 400000;
    check_waits = test_name == "registers";
  endtask

  initial begin : main
    logic [31:0] id;
    logic [527:0] word;

    read_settings();
    load_cases();
    fork
      clk_loop();
      pclk_loop();
      watchdog();
      measure_grids();
    join_none
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    read_value(ADDR_ID, id, "ID");
    lanes = int'(id[7:0]);
    if (id[31:8] !== ID_UPPER || (lanes != 4 && lanes != 8))
      fail($sformatf("ID %08h", id));
    if (test_name == "preset") write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");

    fork
      stream_driver();
    join_none

    forever begin
      wait (requests != served || stream_done);
      if (requests == served) break;
      word = stream_mem[request_position];
      if (word[527:524] == OP_CHECK) begin
        check_counters(word);
        served++;
      end else begin
        handle_event(word);
      end
    end

    wait (image_index >= image_count && beat_index == 0);
    repeat (3000) @(negedge clk);
    if (image_index != image_count || beat_index != 0) fail("image beats after the last image");
    pass();
  end

endmodule
