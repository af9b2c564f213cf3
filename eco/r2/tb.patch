Testbench of revision 2: ID revision 2, IRQ_ENABLE bits 3:0, and the checks of TRANSMIT.

--- a/tb/needlefish_bf_tb.sv
+++ b/tb/needlefish_bf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
 
-  localparam logic [23:0] ID_UPPER        = 24'h4E4601;
+  localparam logic [23:0] ID_UPPER        = 24'h4E4602;
 
   localparam int STREAM_WORDS  = 4096;
   localparam int IMAGE_BEATS   = 2048;
@@ -53,6 +53,10 @@
 
   localparam int REFUSAL_TRIALS = 19;
 
+  // A frame's last transmit ends this many clk cycles before the frame's
+  // first image beat, with img_ready high.
+  localparam int END_TO_IMAGE_CYCLES = 8;
+
   // --------------------------------------------------------------------
   // Ports and design
   // --------------------------------------------------------------------
@@ -173,6 +177,21 @@
   longint      pclk_period_ps = 0;
   longint      reset_falls [$] = '{0};
 
+  bit          main_busy       = 1'b1;
+  bit          monitor_busy    = 1'b0;
+  logic [511:0] block_header   = '0;
+  int          block_beats     = 0;
+  bit          restart_skip    = 1'b1;
+  bit          restart_search  = 1'b1;
+  int          groups_left [$];
+  int          groups_total [$];
+  int          ended_groups [$];
+  int          transmits_ended = 0;
+  int          transmit_events = 0;
+  int          events_checked  = 0;
+  logic [31:0] event_tx_cycles = '0;
+  logic [31:0] event_stalls    = '0;
+
   // --------------------------------------------------------------------
   // Failure and pass
   // --------------------------------------------------------------------
@@ -492,6 +511,10 @@
   task automatic clk_reset_pulse(input real low_ns);
     rst_n = 1'b0;
     reset_falls.push_back(now_ps());
+    restart_skip   = 1'b1;
+    restart_search = 1'b1;
+    groups_left.delete();
+    groups_total.delete();
     fall_cycle = cycle;
     #(low_ns);
     rst_n = 1'b1;
@@ -576,6 +599,7 @@
             transmit_elements = 4 * (int'(data[21:16]) + 1);
           end
         end
+        track_block(data, last);
         expect_header = last;
         beats_taken++;
         @(negedge clk);
@@ -585,6 +609,49 @@
     end
   endtask
 
+  // Transmits that must end, by the block rules of the interface: the
+  // restart rule, whole blocks only, and a transmit ending with its last
+  // trace group. A clk reset drops every open transmit.
+  task automatic block_done(input logic [511:0] header, input int beats);
+    bit whole;
+    case (header[3:0])
+      4'd0:    whole = beats == 1;
+      4'd1:    whole = beats == 4;
+      4'd2:    whole = beats == 12;
+      4'd3:    whole = beats == 257;
+      default: whole = 1'b0;
+    endcase
+    if (restart_skip) begin
+      restart_skip = 1'b0;
+      return;
+    end
+    if (restart_search) begin
+      if (!whole || header[3:0] != 4'd1 || !header[8]) return;
+      restart_search = 1'b0;
+    end
+    if (!whole) return;
+    if (header[3:0] == 4'd1) begin
+      groups_left.push_back(int'(header[21:16]) + 1);
+      groups_total.push_back(int'(header[21:16]) + 1);
+    end else if (header[3:0] == 4'd3 && groups_left.size() > 0) begin
+      groups_left[0]--;
+      if (groups_left[0] == 0) begin
+        void'(groups_left.pop_front());
+        ended_groups.push_back(groups_total.pop_front());
+        transmits_ended++;
+      end
+    end
+  endtask
+
+  task automatic track_block(input logic [511:0] data, input bit last);
+    if (expect_header) begin
+      block_header = data;
+      block_beats  = 0;
+    end
+    block_beats++;
+    if (last) block_done(block_header, block_beats);
+  endtask
+
   task automatic stream_driver();
     int position = 0;
     logic [527:0] word;
@@ -698,8 +765,13 @@
     header = int'(word[223:192]);
     image  = int'(word[255:224]);
 
+    if (test_name == "registers" && check_number == 0) transmit_mask_checks();
+    else if (test_name == "registers" && check_number == 1) transmit_clear_race();
+    else take_transmit();
+
     wait (image_index >= images && beat_index == 0);
     repeat (64) @(negedge clk);
+    take_transmit();
 
     read_expect(ADDR_FRAMES, frames, '1, $sformatf("FRAMES at check %0d", check_number));
     read_expect(ADDR_ERRORS, errors, '1, $sformatf("ERRORS at check %0d", check_number));
@@ -745,6 +817,7 @@
     errors_seen = errors;
     $display("check %0d: images %0d, FRAMES %0d, ERRORS %0d, STALLS %0d, TX_CYCLES %0d",
              check_number, image_index, frames, errors, stalls, value);
+    check_transmits(stalls, value);
 
     run_check_hook(stalls, value);
     check_number++;
@@ -779,6 +852,142 @@
   endtask
 
   // --------------------------------------------------------------------
+  // TRANSMIT events
+  // --------------------------------------------------------------------
+
+  // Counts one event against the oldest ended transmit, whose counts must
+  // then be in TX_CYCLES and STALLS.
+  task automatic note_transmit();
+    logic [31:0] tx_cycles;
+    logic [31:0] stalls;
+    longint      floor_cycles;
+    int          groups;
+    read_value(ADDR_TX_CYCLES, tx_cycles, "TX_CYCLES");
+    read_value(ADDR_STALLS, stalls, "STALLS");
+    if (ended_groups.size() == 0)
+      fail($sformatf("TRANSMIT set after %0d events for %0d ended transmits", transmit_events,
+                     transmits_ended));
+    groups = ended_groups.pop_front();
+    floor_cycles = longint'(groups) * 16384 / lanes + longint'(stalls) + (longint'(groups) - 1) * 256;
+    if (longint'(tx_cycles) < floor_cycles)
+      fail($sformatf("TX_CYCLES %0d after TRANSMIT %0d, below %0d for %0d groups", tx_cycles,
+                     transmit_events + 1, floor_cycles, groups));
+    transmit_events++;
+    event_tx_cycles = tx_cycles;
+    event_stalls    = stalls;
+  endtask
+
+  task automatic take_transmit();
+    logic [31:0] status;
+    read_value(ADDR_IRQ_STATUS, status, "IRQ_STATUS");
+    if (status[3]) begin
+      write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
+      note_transmit();
+    end
+  endtask
+
+  // Polls IRQ_STATUS whenever the main thread leaves the bus.
+  task automatic transmit_monitor();
+    forever begin
+      @(negedge pclk);
+      if (!main_busy) begin
+        monitor_busy = 1'b1;
+        take_transmit();
+        monitor_busy = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic claim_bus();
+    main_busy = 1'b1;
+    wait (!monitor_busy);
+  endtask
+
+  task automatic check_transmits(input logic [31:0] stalls, input logic [31:0] tx_cycles);
+    if (ended_groups.size() != 0)
+      fail($sformatf("%0d TRANSMIT events for %0d ended transmits at check %0d", transmit_events,
+                     transmits_ended, check_number));
+    if (transmit_events > events_checked &&
+        (event_tx_cycles !== tx_cycles || event_stalls !== stalls))
+      fail($sformatf("TX_CYCLES %0d and STALLS %0d after the last TRANSMIT, %0d and %0d at check %0d",
+                     event_tx_cycles, event_stalls, tx_cycles, stalls, check_number));
+    events_checked = transmit_events;
+    $display("check %0d: %0d TRANSMIT events for %0d ended transmits", check_number,
+             transmit_events, transmits_ended);
+  endtask
+
+  // Transmit 1 of the registers run has ended with ERROR pending and
+  // IRQ_ENABLE at 0.
+  task automatic transmit_mask_checks();
+    read_expect(ADDR_IRQ_STATUS, 32'hA, '1, "IRQ_STATUS after a transmit and an error");
+    expect_irq(1'b0, "with TRANSMIT pending and IRQ_ENABLE 0");
+    write_expect(ADDR_IRQ_ENABLE, 32'h5, 1'b0, "IRQ_ENABLE");
+    expect_irq(1'b0, "with TRANSMIT pending and FRAME and CLK_RESET enabled");
+    write_expect(ADDR_IRQ_ENABLE, 32'h8, 1'b0, "IRQ_ENABLE");
+    read_expect(ADDR_IRQ_ENABLE, 32'h8, '1, "IRQ_ENABLE after writing 8");
+    expect_irq(1'b1, "with TRANSMIT enabled");
+    write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
+    read_expect(ADDR_IRQ_STATUS, 32'h2, '1, "IRQ_STATUS after clearing TRANSMIT");
+    expect_irq(1'b0, "after clearing TRANSMIT");
+    note_transmit();
+    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+  endtask
+
+  // A clearing write taken at the pclk edge that sets TRANSMIT. The edge is
+  // the third after the transmit's end, which the first image beat of its
+  // frame gives. irq, with TRANSMIT alone enabled, must be low in the cycle
+  // after that edge and high in the next.
+  task automatic transmit_clear_race();
+    logic [31:0] unused;
+    longint      end_ps;
+    longint      set_ps;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    logic        irq_at_set;
+    logic        irq_after_set;
+    write_expect(ADDR_IRQ_ENABLE, 32'h8, 1'b0, "IRQ_ENABLE");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before the transmit ends");
+    wait (img_valid === 1'b1);
+    end_ps = now_ps() - longint'(END_TO_IMAGE_CYCLES) * clk_period_ps;
+    if (pclk_edge(end_ps, 1, 1'b1) == end_ps) fail("transmit end on a pclk edge");
+    set_ps = pclk_edge(end_ps, 3, 1'b0);
+    do @(negedge pclk); while (now_ps() + pclk_period_ps / 2 < set_ps);
+    fork
+      apb_transfer(1'b1, ADDR_IRQ_STATUS, 32'h8, unused, error, waits, aborted);
+      begin
+        #(real'(set_ps + pclk_period_ps / 2 - now_ps()) / 1000.0) irq_at_set = irq;
+        #(real'(pclk_period_ps) / 1000.0) irq_after_set = irq;
+      end
+    join
+    if (error) fail("IRQ_STATUS write refused");
+    read_value(ADDR_IRQ_STATUS, unused, "IRQ_STATUS");
+    if (irq_at_set === 1'b0 && irq_after_set === 1'b0 && unused === 32'h0)
+      fail("TRANSMIT lost to a clearing write in the cycle that sets it");
+    if (irq_at_set !== 1'b0 || irq_after_set !== 1'b1 || unused !== 32'h8)
+      fail($sformatf("clearing write at %0d ps missed the TRANSMIT edge: irq %b then %b, IRQ_STATUS %08h",
+                     set_ps, irq_at_set, irq_after_set, unused));
+    note_transmit();
+    write_expect(ADDR_IRQ_STATUS, 32'h8, 1'b0, "IRQ_STATUS");
+    write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
+  endtask
+
+  // A clk reset after the last check point must set CLK_RESET alone, also
+  // with an odd count of transmits behind it.
+  task automatic transmit_reset_check();
+    logic [31:0] ctrl;
+    take_transmit();
+    if (ended_groups.size() != 0)
+      fail($sformatf("%0d TRANSMIT events for %0d ended transmits at the end", transmit_events,
+                     transmits_ended));
+    $display("TRANSMIT events %0d, ended transmits %0d", transmit_events, transmits_ended);
+    write_expect(ADDR_IRQ_STATUS, 32'hF, 1'b0, "IRQ_STATUS");
+    clk_reset_pulse(20 * period_ns);
+    wait_clk_ready(ctrl);
+    read_expect(ADDR_IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after the closing clk reset");
+  endtask
+
+  // --------------------------------------------------------------------
   // Events: resets in mid-traffic
   // --------------------------------------------------------------------
 
@@ -818,6 +1027,7 @@
     int truncated_before;
 
     wait (beat_index >= beats);
+    take_transmit();
     read_expect(ADDR_FRAMES, 32'h1, '1, "FRAMES before reset");
     write_expect(ADDR_IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS");
     read_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS in the drain");
@@ -1021,7 +1231,7 @@
     read_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL.ENABLE after writing 1");
     write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
     write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 1'b0, "IRQ_ENABLE");
-    read_expect(ADDR_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE after writing ones");
+    read_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after writing ones");
     write_expect(ADDR_IRQ_ENABLE, 32'h5, 1'b0, "IRQ_ENABLE");
     read_expect(ADDR_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE after writing 5");
 
@@ -1235,10 +1445,13 @@
 
     fork
       stream_driver();
+      transmit_monitor();
     join_none
 
     forever begin
+      main_busy = 1'b0;
       wait (requests != served || stream_done);
+      claim_bus();
       if (requests == served) break;
       word = stream_mem[request_position];
       if (word[527:524] == OP_CHECK) begin
@@ -1252,6 +1465,7 @@
     wait (image_index >= image_count && beat_index == 0);
     repeat (3000) @(negedge clk);
     if (image_index != image_count || beat_index != 0) fail("image beats after the last image");
+    transmit_reset_check();
     pass();
   end
 
