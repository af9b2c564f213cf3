// ----------------------------------------------------------------------
// sample_mem_tb.sv
// Sample memory read timing and bank activity testbench
// ----------------------------------------------------------------------

module sample_mem_tb;

  // ----------------------------------------------------------------------
  // Clock, reset and unit
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [15:0]       bank_read     = '0;
  logic [15:0][7:0]  bank_word     = '0;
  logic              write_valid   = 1'b0;
  logic [7:0]        write_address = '0;
  logic [511:0]      write_data    = '0;
  logic [15:0]       read_valid;
  logic [15:0][31:0] read_data;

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

  // ----------------------------------------------------------------------
  // Expected contents and reads in flight
  // ----------------------------------------------------------------------

  localparam int LATENCY = 3;

  logic [31:0]       contents [16][256];
  logic [15:0]       asked    [LATENCY];
  logic [15:0][31:0] answer   [LATENCY];

  int passed = 0;
  int failed = 0;
  int idle_reads = 0;

  initial begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 256; word++) begin
        contents[bank][word] = '0;
      end
    end
    for (int slot = 0; slot < LATENCY; slot++) begin
      asked[slot]  = '0;
      answer[slot] = '0;
    end
  end

  // Outputs seen at a falling edge answer the inputs given three falling
  // edges before. Every bank must be valid exactly then, and idle else.
  task automatic compare();
    for (int bank = 0; bank < 16; bank++) begin
      if (read_valid[bank] !== asked[LATENCY-1][bank]) begin
        if (failed < 10) begin
          $display("bank %0d: read_valid %b, expected %b", bank, read_valid[bank], asked[LATENCY-1][bank]);
        end
        failed++;
        idle_reads += int'(!asked[LATENCY-1][bank]);
      end else if (read_valid[bank] && read_data[bank] !== answer[LATENCY-1][bank]) begin
        if (failed < 10) begin
          $display("bank %0d: read_data %h, expected %h", bank, read_data[bank], answer[LATENCY-1][bank]);
        end
        failed++;
      end else begin
        passed++;
      end
    end
  endtask

  task automatic step(input logic [15:0] read, input logic [15:0][7:0] word,
                      input logic write, input logic [7:0] address, input logic [511:0] data);
    @(negedge clk);
    if (!rst) begin
      compare();
    end
    for (int slot = LATENCY - 1; slot > 0; slot--) begin
      asked[slot]  = asked[slot-1];
      answer[slot] = answer[slot-1];
    end
    asked[0] = write ? '0 : read;
    for (int bank = 0; bank < 16; bank++) begin
      answer[0][bank] = contents[bank][word[bank]];
      if (write) begin
        contents[bank][address] = data[32*bank +: 32];
      end
    end
    bank_read     = read;
    bank_word     = word;
    write_valid   = write;
    write_address = address;
    write_data    = data;
  endtask

  function automatic logic [511:0] random_beat();
    for (int part = 0; part < 16; part++) begin
      random_beat[32*part +: 32] = $urandom;
    end
  endfunction

  function automatic logic [15:0][7:0] random_words();
    for (int bank = 0; bank < 16; bank++) begin
      random_words[bank] = 8'($urandom);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) step('0, '0, 1'b0, '0, '0);
    rst = 1'b0;

    // Three trace loads, each followed by idle cycles and reads of one
    // bank alone, of all banks and of random banks at random rates.
    for (int load = 0; load < 3; load++) begin
      for (int beat = 0; beat < 256; beat++) begin
        step('0, '0, 1'b1, 8'(beat), random_beat());
      end
      repeat (8) step('0, '0, 1'b0, '0, '0);
      for (int bank = 0; bank < 16; bank++) begin
        step(16'(1) << bank, random_words(), 1'b0, '0, '0);
        repeat (4) step('0, random_words(), 1'b0, '0, '0);
      end
      repeat (64) step('1, random_words(), 1'b0, '0, '0);
      for (int row = 0; row < 2000; row++) begin
        logic [15:0] read;
        read = 16'($urandom) & 16'($urandom) & (load == 1 ? 16'($urandom) : '1);
        step(read, random_words(), 1'b0, '0, '0);
      end
      repeat (LATENCY + 2) step('0, '0, 1'b0, '0, '0);
    end

    $display("%0d passed, %0d failed, %0d bank cycles valid without a read", passed, failed, idle_reads);
    if (failed != 0) begin
      $display("BENCH FAIL sample memory reads");
      $error("sample memory reads differ from the plan");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
