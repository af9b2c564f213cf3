// ----------------------------------------------------------------------
// tb_gather.sv
// Gather latency testbench over every sample bank
// ----------------------------------------------------------------------

module tb_gather #(
  parameter int LANES = 4
);

  // ----------------------------------------------------------------------
  // Clock, reset and units
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                   address_valid;
  logic                   address_last;
  logic                   address_first;
  logic [1:0]             address_element;
  logic [2:0]             address_pass_now;
  logic [LANES-1:0]       address_in_range;
  logic [LANES-1:0][9:0]  address_index;
  logic [LANES-1:0][2:0]  address_pass;
  logic                   write_valid;
  logic [7:0]             write_address;
  logic [511:0]           write_data;
  logic [15:0]            bank_read;
  logic [15:0][7:0]       bank_word;
  logic [15:0]            read_valid;
  logic [15:0][31:0]      read_data;
  logic [LANES-1:0]       lane_served;
  logic [LANES-1:0][31:0] lane_sample;
  logic [LANES-1:0][31:0] rotator_input;

  nf_sample_mem u_sample_mem (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .bank_read     (bank_read),
    .bank_word     (bank_word),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [18:0] sum_i;
    logic [18:0] sum_q;

    nf_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (1'b0),
      .address_valid    (address_valid),
      .address_last     (address_last),
      .address_first    (address_first),
      .address_in_range (address_in_range[lane]),
      .address_frac     (6'd0),
      .address_weight   (16'd0),
      .sample_served    (lane_served[lane]),
      .sample_data      (lane_sample[lane]),
      .sum_i            (sum_i),
      .sum_q            (sum_q)
    );

    assign rotator_input[lane] = u_lane.sample_7;
  end

  // ----------------------------------------------------------------------
  // Samples and pass plan
  // ----------------------------------------------------------------------

  // Every sample of every element is distinct.
  function automatic logic [31:0] sample_word(input int element, input int index);
    logic [15:0] in_phase;
    in_phase = 16'(1024 * element + index + 16'h1000);
    return {in_phase ^ 16'hA5A5, in_phase};
  endfunction

  // Words of a bank are numbered in order of their lowest lane.
  function automatic int plan(input logic [LANES-1:0] in_range,
                              input logic [LANES-1:0][9:0] index,
                              output logic [LANES-1:0][2:0] pass);
    int passes;
    int number [16];
    int first_lane;
    passes = 1;
    for (int bank = 0; bank < 16; bank++) begin
      number[bank] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pass[lane] = 3'd0;
      if (in_range[lane]) begin
        first_lane = lane;
        for (int other = lane - 1; other >= 0; other--) begin
          if (in_range[other] && (index[other] == index[lane])) begin
            first_lane = other;
          end
        end
        if (first_lane == lane) begin
          pass[lane] = 3'(number[index[lane][3:0]]);
          number[index[lane][3:0]]++;
          if (number[index[lane][3:0]] > passes) begin
            passes = number[index[lane][3:0]];
          end
        end else begin
          pass[lane] = pass[first_lane];
        end
      end
    end
    return passes;
  endfunction

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // Rising edges are counted, and the address register driven at the
  // falling edge after edge n counts as loaded at edge n.
  int latency = 7;
  int passed = 0;
  int failed = 0;
  int edge_count = 0;
  int on_time_plain    [16];
  int on_time_shared   [16];
  int on_time_conflict [16];
  logic [31:0] arrival_value    [LANES][int];
  int          arrival_bank     [LANES][int];
  bit          arrival_shared   [LANES][int];
  bit          arrival_conflict [LANES][int];
  logic [31:0] held_value    [LANES];
  bit          held_known    [LANES];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check_cycle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival_value[lane].exists(edge_count)) begin
        if (rotator_input[lane] === arrival_value[lane][edge_count]) begin
          passed++;
          if (arrival_conflict[lane][edge_count]) begin
            on_time_conflict[arrival_bank[lane][edge_count]]++;
          end else if (arrival_shared[lane][edge_count]) begin
            on_time_shared[arrival_bank[lane][edge_count]]++;
          end else begin
            on_time_plain[arrival_bank[lane][edge_count]]++;
          end
        end else begin
          failed++;
          $display("edge %0d lane %0d: rotator input %h, expected %h", edge_count, lane,
                   rotator_input[lane], arrival_value[lane][edge_count]);
        end
        held_value[lane] = arrival_value[lane][edge_count];
        held_known[lane] = 1'b1;
        arrival_value[lane].delete(edge_count);
        arrival_bank[lane].delete(edge_count);
        arrival_shared[lane].delete(edge_count);
        arrival_conflict[lane].delete(edge_count);
      end else if (held_known[lane] && (rotator_input[lane] !== held_value[lane])) begin
        failed++;
        $display("edge %0d lane %0d: rotator input loaded outside its pass", edge_count, lane);
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_cycle();
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic idle();
    next_cycle();
    address_valid = 1'b0;
    address_last  = 1'b0;
  endtask

  // One row is held in the address register for all its passes.
  task automatic issue_row(input int element,
                           input logic [LANES-1:0] in_range,
                           input logic [LANES-1:0][9:0] index);
    logic [LANES-1:0][2:0] pass;
    int passes;
    passes = plan(in_range, index, pass);
    for (int pass_now = 0; pass_now < passes; pass_now++) begin
      next_cycle();
      address_valid    = 1'b1;
      address_last     = (pass_now == passes - 1);
      address_first    = (element == 0);
      address_element  = 2'(element);
      address_pass_now = 3'(pass_now);
      address_in_range = in_range;
      address_index    = index;
      address_pass     = pass;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_range[lane] && (pass[lane] == 3'(pass_now))) begin
          arrival_value[lane][edge_count + latency] = sample_word(element, int'(index[lane]));
          arrival_bank[lane][edge_count + latency]  = int'(index[lane][3:0]);
          arrival_shared[lane][edge_count + latency]   = 1'b0;
          arrival_conflict[lane][edge_count + latency] = 1'b0;
          for (int other = 0; other < LANES; other++) begin
            if ((other != lane) && in_range[other] && (index[other][3:0] == index[lane][3:0])) begin
              if (index[other] == index[lane]) begin
                arrival_shared[lane][edge_count + latency] = 1'b1;
              end else begin
                arrival_conflict[lane][edge_count + latency] = 1'b1;
              end
            end
          end
        end
      end
    end
  endtask

  task automatic load_samples();
    for (int address = 0; address < 256; address++) begin
      next_cycle();
      write_valid   = 1'b1;
      write_address = 8'(address);
      for (int bank = 0; bank < 16; bank++) begin
        write_data[32*bank +: 32] = sample_word(address / 64, 16 * (address % 64) + bank);
      end
    end
    next_cycle();
    write_valid = 1'b0;
  endtask

  logic [LANES-1:0]      row_in_range;
  logic [LANES-1:0][9:0] row_index;
  int                    word;
  int                    base;

  initial begin
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 7;
    end
    for (int bank = 0; bank < 16; bank++) begin
      on_time_plain[bank]    = 0;
      on_time_shared[bank]   = 0;
      on_time_conflict[bank] = 0;
    end
    address_valid    = 1'b0;
    address_last     = 1'b0;
    address_first    = 1'b0;
    address_element  = '0;
    address_pass_now = '0;
    address_in_range = '0;
    address_index    = '0;
    address_pass     = '0;
    write_valid      = 1'b0;
    write_address    = '0;
    write_data       = '0;
    repeat (10) next_cycle();
    rst = 1'b0;
    repeat (2) next_cycle();
    load_samples();
    repeat (3) idle();

    // Every bank: no sharing, shared word, all lanes in conflict, pairs
    for (int bank = 0; bank < 16; bank++) begin
      word = (7 * bank + 3) % 64;
      row_in_range = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane] = 10'(16 * word + (bank + lane) % 16);
      end
      issue_row(bank % 4, row_in_range, row_index);
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane] = 10'(16 * ((word + 1) % 64) + bank);
      end
      issue_row((bank + 1) % 4, row_in_range, row_index);
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane] = 10'(16 * ((word + 2 + lane) % 64) + bank);
      end
      issue_row((bank + 2) % 4, row_in_range, row_index);
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane] = 10'(16 * ((word + 5 + lane / 2) % 64) + bank);
      end
      issue_row((bank + 3) % 4, row_in_range, row_index);
      if (bank % 3 == 0) begin
        idle();
      end
    end

    // Rows within a window of 32 samples, as a sector sweep gives
    for (int row = 0; row < 400; row++) begin
      base = $urandom_range(0, 1023 - 32);
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane]    = 10'(base + $urandom_range(0, 31));
        row_in_range[lane] = ($urandom_range(0, 9) != 0);
      end
      issue_row(row % 4, row_in_range, row_index);
      if ($urandom_range(0, 7) == 0) begin
        idle();
      end
    end

    // Indices anywhere in the trace
    for (int row = 0; row < 200; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row_index[lane]    = 10'($urandom_range(0, 1023));
        row_in_range[lane] = 1'b1;
      end
      issue_row(row % 4, row_in_range, row_index);
    end

    repeat (latency + 4) idle();

    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival_value[lane].num() != 0) begin
        failed++;
        $display("lane %0d: %0d samples never arrived", lane, arrival_value[lane].num());
      end
    end
    $display("lanes %0d, expected latency %0d edges", LANES, latency);
    $display("bank  alone  shared  in conflict");
    for (int bank = 0; bank < 16; bank++) begin
      $display("%4d  %5d  %6d  %11d", bank, on_time_plain[bank], on_time_shared[bank], on_time_conflict[bank]);
      if ((on_time_plain[bank] == 0) || (on_time_shared[bank] == 0) || (on_time_conflict[bank] == 0)) begin
        failed++;
        $display("bank %0d: a case has no sample on time", bank);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
