Testbench of revision 3: ID revision 3 and the checks of OVERRUN.

--- a/tb/needlefish_bf_tb.sv
+++ b/tb/needlefish_bf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
 
-  localparam logic [23:0] ID_UPPER        = 24'h4E4602;
+  localparam logic [23:0] ID_UPPER        = 24'h4E4603;
 
   localparam int STREAM_WORDS  = 4096;
   localparam int IMAGE_BEATS   = 2048;
@@ -191,6 +191,9 @@
   int          events_checked  = 0;
   logic [31:0] event_tx_cycles = '0;
   logic [31:0] event_stalls    = '0;
+  bit          transmit_hold   = 1'b0;
+  bit          transmit_noted  = 1'b0;
+  bit          overrun_set     = 1'b0;
 
   // --------------------------------------------------------------------
   // Failure and pass
@@ -767,6 +770,10 @@
 
     if (test_name == "registers" && check_number == 0) transmit_mask_checks();
     else if (test_name == "registers" && check_number == 1) transmit_clear_race();
+    else if (test_name == "frames" && check_number == 1) overrun_set_check();
+    else if (test_name == "frames" && check_number == 2) overrun_clear_race();
+    else if (test_name == "conflict" && check_number == 1) overrun_write_back();
+    else if (test_name == "fullscale" && check_number == 1) overrun_transmit_clear_race();
     else take_transmit();
 
     wait (image_index >= images && beat_index == 0);
@@ -848,6 +855,10 @@
       write_expect(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS");
       read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing FRAME");
       expect_irq(1'b0, "after clearing FRAME");
+    end else if ((test_name == "frames" || test_name == "fullscale") && check_number == 0) begin
+      transmit_hold = 1'b1;
+    end else if (test_name == "frames" && check_number == 2) begin
+      overrun_irq_checks();
     end
   endtask
 
@@ -877,11 +888,16 @@
     event_stalls    = stalls;
   endtask
 
+  // While TRANSMIT is held, the host counts a new TRANSMIT but leaves it
+  // set, and OVERRUN is not judged.
   task automatic take_transmit();
     logic [31:0] status;
     read_value(ADDR_IRQ_STATUS, status, "IRQ_STATUS");
-    if (status[3]) begin
-      write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
+    if (!transmit_hold && status[4] !== overrun_set)
+      fail($sformatf("IRQ_STATUS %08h, OVERRUN expected %b", status, overrun_set));
+    if (status[3] && !transmit_noted) begin
+      if (transmit_hold) transmit_noted = 1'b1;
+      else write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
       note_transmit();
     end
   endtask
@@ -976,6 +992,7 @@
   // with an odd count of transmits behind it.
   task automatic transmit_reset_check();
     logic [31:0] ctrl;
+    if (transmit_hold) held_transmit_reset();
     take_transmit();
     if (ended_groups.size() != 0)
       fail($sformatf("%0d TRANSMIT events for %0d ended transmits at the end", transmit_events,
@@ -988,6 +1005,178 @@
   endtask
 
   // --------------------------------------------------------------------
+  // OVERRUN
+  // --------------------------------------------------------------------
+
+  // Counts the transmits whose events met TRANSMIT still set. Only the
+  // last one's counts are left in TX_CYCLES and STALLS.
+  task automatic count_lost_transmits();
+    while (ended_groups.size() > 1) begin
+      void'(ended_groups.pop_front());
+      transmit_events++;
+    end
+    note_transmit();
+  endtask
+
+  // The pclk edge that takes the end of a frame's last transmit.
+  task automatic transmit_set_edge(output longint set_ps);
+    longint end_ps;
+    wait (img_valid === 1'b1);
+    end_ps = now_ps() - longint'(END_TO_IMAGE_CYCLES) * clk_period_ps;
+    if (pclk_edge(end_ps, 1, 1'b1) == end_ps) fail("transmit end on a pclk edge");
+    set_ps = pclk_edge(end_ps, 3, 1'b0);
+  endtask
+
+  // An IRQ_STATUS write whose setup phase ends at set_ps.
+  task automatic status_write_at(input longint set_ps, input logic [31:0] data);
+    logic [31:0] unused;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    do @(negedge pclk); while (now_ps() + pclk_period_ps / 2 < set_ps);
+    if (now_ps() + pclk_period_ps / 2 != set_ps)
+      fail($sformatf("IRQ_STATUS write too late for the TRANSMIT edge at %0d ps", set_ps));
+    apb_transfer(1'b1, ADDR_IRQ_STATUS, data, unused, error, waits, aborted);
+    if (error) fail("IRQ_STATUS write refused");
+  endtask
+
+  // Frames run, check point 1: TRANSMIT has been held since check point 0,
+  // and the frame's two transmits end with no write in between.
+  task automatic overrun_set_check();
+    longint set_ps;
+    transmit_set_edge(set_ps);
+    do @(negedge pclk); while (now_ps() < set_ps);
+    read_expect(ADDR_IRQ_STATUS, 32'h18, 32'h18, "IRQ_STATUS after a transmit ended with TRANSMIT set");
+    count_lost_transmits();
+    write_expect(ADDR_IRQ_STATUS, 32'h10, 1'b0, "IRQ_STATUS");
+    read_expect(ADDR_IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS after clearing OVERRUN");
+    transmit_noted = 1'b1;
+    $display("check %0d: OVERRUN set by a transmit that ended with TRANSMIT set", check_number);
+  endtask
+
+  // Frames run, check point 2: a write that clears OVERRUN alone is taken at
+  // the edge that takes the next transmit's end with TRANSMIT still held.
+  task automatic overrun_clear_race();
+    logic [31:0] status;
+    longint      set_ps;
+    read_expect(ADDR_IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS before the transmit ends");
+    transmit_set_edge(set_ps);
+    status_write_at(set_ps, 32'h10);
+    read_value(ADDR_IRQ_STATUS, status, "IRQ_STATUS");
+    if (status[4:3] === 2'b01) fail("OVERRUN lost to a clearing write in the cycle that sets it");
+    if (status[4:3] !== 2'b11)
+      fail($sformatf("IRQ_STATUS %08h after clearing OVERRUN at the TRANSMIT edge", status));
+    count_lost_transmits();
+    write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
+    read_expect(ADDR_IRQ_STATUS, 32'h10, 32'h18, "IRQ_STATUS after clearing TRANSMIT with OVERRUN set");
+    transmit_hold  = 1'b0;
+    transmit_noted = 1'b0;
+    overrun_set    = 1'b1;
+    $display("check %0d: OVERRUN set over a clear of OVERRUN in the same cycle", check_number);
+  endtask
+
+  // OVERRUN has no enable, and presetn clears it.
+  task automatic overrun_irq_checks();
+    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
+    read_expect(ADDR_IRQ_ENABLE, 32'hF, '1, "IRQ_ENABLE after writing ones");
+    read_expect(ADDR_IRQ_STATUS, 32'h10, '1, "IRQ_STATUS with OVERRUN alone");
+    expect_irq(1'b0, "with OVERRUN pending and every enable set");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (6) @(negedge pclk);
+    presetn = 1'b1;
+    repeat (4) @(negedge pclk);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after presetn with OVERRUN set");
+    read_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after presetn");
+    expect_irq(1'b0, "after presetn");
+    overrun_set = 1'b0;
+  endtask
+
+  // Conflict run, check point 1: TRANSMIT has been held since the run began.
+  // The host reads IRQ_STATUS just before the edge that takes the next
+  // transmit's end, then TX_CYCLES and STALLS, and writes back the bits it
+  // read. The OVERRUN set in between must survive that write.
+  task automatic overrun_write_back();
+    logic [31:0] status;
+    logic [31:0] after;
+    longint      set_ps;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    read_expect(ADDR_IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS before the transmit ends");
+    transmit_set_edge(set_ps);
+    @(negedge pclk);
+    if (now_ps() + pclk_period_ps / 2 >= set_ps) fail("IRQ_STATUS read after the TRANSMIT edge");
+    apb_transfer(1'b0, ADDR_IRQ_STATUS, 32'h0, status, error, waits, aborted);
+    if (error) fail("read of IRQ_STATUS refused");
+    if (status[4:3] !== 2'b01) fail($sformatf("IRQ_STATUS %08h before the TRANSMIT edge", status));
+    note_transmit();
+    write_expect(ADDR_IRQ_STATUS, status & 32'h18, 1'b0, "IRQ_STATUS");
+    read_value(ADDR_IRQ_STATUS, after, "IRQ_STATUS");
+    if (after[4:3] === 2'b00) fail("OVERRUN lost to a write that cleared TRANSMIT");
+    if (after[4:3] !== 2'b10)
+      fail($sformatf("IRQ_STATUS %08h after writing back %08h", after, status & 32'h18));
+    write_expect(ADDR_IRQ_STATUS, 32'h10, 1'b0, "IRQ_STATUS");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h18, "IRQ_STATUS after clearing OVERRUN");
+    transmit_hold  = 1'b0;
+    transmit_noted = 1'b0;
+    $display("check %0d: OVERRUN kept over a write that cleared TRANSMIT", check_number);
+  endtask
+
+  // Fullscale run, check point 1: TRANSMIT has been held since check point
+  // 0. A write that clears it, taken at the edge that takes the next
+  // transmit's end, leaves TRANSMIT set and OVERRUN clear, so irq, with
+  // TRANSMIT enabled, stays high.
+  task automatic overrun_transmit_clear_race();
+    logic [31:0] status;
+    longint      set_ps;
+    logic        irq_at_set;
+    logic        irq_after_set;
+    int          polls = 0;
+    while (!transmit_noted) begin
+      take_transmit();
+      polls++;
+      if (polls > 2000) fail("TRANSMIT never set before check point 1");
+    end
+    read_expect(ADDR_IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS before the transmit ends");
+    write_expect(ADDR_IRQ_ENABLE, 32'h8, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b1, "with TRANSMIT held and enabled");
+    transmit_set_edge(set_ps);
+    fork
+      status_write_at(set_ps, 32'h8);
+      begin
+        #(real'(set_ps + pclk_period_ps / 2 - now_ps()) / 1000.0) irq_at_set = irq;
+        #(real'(pclk_period_ps) / 1000.0) irq_after_set = irq;
+      end
+    join
+    read_value(ADDR_IRQ_STATUS, status, "IRQ_STATUS");
+    if (status[4:3] === 2'b11)
+      fail("OVERRUN set by a transmit that ended in the cycle of a write clearing TRANSMIT");
+    if (irq_at_set !== 1'b1 || irq_after_set !== 1'b1 || status[4:3] !== 2'b01)
+      fail($sformatf("clearing write at %0d ps missed the TRANSMIT edge: irq %b then %b, IRQ_STATUS %08h",
+                     set_ps, irq_at_set, irq_after_set, status));
+    note_transmit();
+    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+    $display("check %0d: TRANSMIT kept and OVERRUN clear over a clear of TRANSMIT in the same cycle",
+             check_number);
+  endtask
+
+  // Fullscale run, at the end: a clk reset with TRANSMIT held and an odd
+  // count of transmits behind it must not raise OVERRUN.
+  task automatic held_transmit_reset();
+    logic [31:0] ctrl;
+    if (transmits_ended % 2 == 0)
+      fail($sformatf("%0d transmits before the clk reset with TRANSMIT held", transmits_ended));
+    read_expect(ADDR_IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS before a clk reset with TRANSMIT held");
+    clk_reset_pulse(20 * period_ns);
+    wait_clk_ready(ctrl);
+    read_expect(ADDR_IRQ_STATUS, 32'hC, '1, "IRQ_STATUS after a clk reset with TRANSMIT held");
+    write_expect(ADDR_IRQ_STATUS, 32'hC, 1'b0, "IRQ_STATUS");
+    transmit_hold  = 1'b0;
+    transmit_noted = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------
   // Events: resets in mid-traffic
   // --------------------------------------------------------------------
 
@@ -1420,6 +1609,7 @@
     random_ready = test_name == "backpressure";
     watchdog_cycles = test_name == "workload" ? 800000 : 400000;
     check_waits = test_name == "registers";
+    transmit_hold = test_name == "conflict";
   endtask
 
   initial begin : main
