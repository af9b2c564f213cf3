// ----------------------------------------------------------------------
// scan_tb.sv
// Shift test of the scan chains in the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS  = 16;
  localparam int WINDOW  = 256;     // cycles compared after each chain fills
  localparam int MAX_LEN = 4096;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          in_valid = 1'b0;
  logic          in_last = 1'b0;
  logic [511:0]  in_data = '0;
  logic          in_ready;
  logic          img_valid;
  logic          img_last;
  logic [127:0]  img_data;
  logic          img_ready = 1'b0;
  logic [11:0]   paddr = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  needlefish_bf dut (.*);

  // ----------------------------------------------------------------------
  // Chains and patterns
  // ----------------------------------------------------------------------

  // Two lines a chain, its length and then 1 if it inverts.
  logic [31:0] chain_table [2 * CHAINS];
  int          length [CHAINS];
  logic        inverts [CHAINS];

  // Each chain gets its own 16-bit Fibonacci LFSR sequence, so that a
  // chain of another length or one fed from a neighbor cannot match.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][WINDOW];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int cycles = 0;
  int longest = 0;
  int errors [CHAINS];
  int first_error [CHAINS];
  logic seen [CHAINS];

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = chain_table[2 * chain];
      inverts[chain] = chain_table[2 * chain + 1][0];
      if ($isunknown(chain_table[2 * chain]) || length[chain] < 1 || length[chain] > MAX_LEN) begin
        $fatal(1, "chain %0d has no usable length in %s", chain, table_file);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Inputs change on the falling edge, halfway between capture edges.
    for (cycles = 0; cycles < longest + WINDOW; cycles++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycles < WINDOW) begin
          sent[chain][cycles] = lfsr[chain][0];
        end
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, cycles + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("pass: chain %2d, %4d flops, %s", chain, length[chain],
                 inverts[chain] ? "inverting" : "not inverting");
      end else begin
        failed++;
        $display("fail: chain %2d, %4d flops, %s, %0d of %0d bits wrong, first after %0d cycles",
                 chain, length[chain], inverts[chain] ? "inverting" : "not inverting",
                 errors[chain], WINDOW, first_error[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // After n capture edges a chain of length L shows the bit sent before
  // edge n - L + 1, inverted if it holds an odd number of inverting flops.
  task automatic compare(int chain, int edges);
    int   sent_index;
    logic expected;
    sent_index = edges - length[chain];
    if (sent_index < 0 || sent_index >= WINDOW) begin
      return;
    end
    expected = sent[chain][sent_index] ^ inverts[chain];
    if (scan_out[chain] !== expected) begin
      if (errors[chain] == 0) begin
        first_error[chain] = edges;
      end
      errors[chain]++;
    end
  endtask

endmodule
