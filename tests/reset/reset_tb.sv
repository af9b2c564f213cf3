// ----------------------------------------------------------------------
// reset_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_last = 1'b0;
  logic [511:0]  in_data = '0;
  logic          in_ready;
  logic          img_valid;
  logic          img_last;
  logic [127:0]  img_data;
  logic          img_ready = 1'b1;
  logic [11:0]   paddr = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  int passed = 0;
  int failed = 0;
  int bad_cycles = 0;

  always #0.4705 clk = ~clk;
  always #5.0 pclk = ~pclk;

  needlefish_bf dut (.*);

  // The outputs that steer a neighbor: valid, ready, last, error and irq.
  function automatic logic controls_unknown();
    return $isunknown({in_ready, img_valid, img_last, pready, pslverr, irq, scan_out});
  endfunction

  // Outputs during and after reset
  task automatic check_window(string name, int cycles);
    bad_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (controls_unknown()) begin
        bad_cycles++;
      end
    end
    if (bad_cycles == 0) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("fail: %s, %0d cycles with an unknown control output", name, bad_cycles);
    end
  endtask

  initial begin
    if ($test$plusargs("break_reset")) begin
      force dut.in_ready = 1'bx;
    end

    // Both resets held for ten pclk cycles
    repeat (100) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Synchronizers and the 48-cycle stretch settle first
    repeat (60) @(posedge clk);
    check_window("after both resets", 400);

    // A clk reset alone, then a pclk reset alone
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge clk);
    check_window("after rst_n alone", 200);
    presetn = 1'b0;
    repeat (40) @(posedge clk);
    presetn = 1'b1;
    repeat (60) @(posedge clk);
    check_window("after presetn alone", 200);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
