Testbench of revision 4: ID revision 4, FRAME timing and pairs of malformed blocks in quick succession.

--- a/tb/needlefish_bf_tb.sv
+++ b/tb/needlefish_bf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
 
-  localparam logic [23:0] ID_UPPER        = 24'h4E4603;
+  localparam logic [23:0] ID_UPPER        = 24'h4E4604;
 
   localparam int STREAM_WORDS  = 4096;
   localparam int IMAGE_BEATS   = 2048;
@@ -53,6 +53,14 @@
 
   localparam int REFUSAL_TRIALS = 19;
 
+  // A one-beat block reaches the unpacker's header a cycle after it is
+  // taken, and is counted a cycle later.
+  localparam int COUNT_CYCLES     = 2;
+  // pclk edges from the clk edge that counts an event to the one that sets
+  // its IRQ_STATUS bit, with nothing held and behind a flip still crossing.
+  localparam int EVENT_EDGES      = 3;
+  localparam int HELD_EVENT_EDGES = 6;
+
   // A frame's last transmit ends this many clk cycles before the frame's
   // first image beat, with img_ready high.
   localparam int END_TO_IMAGE_CYCLES = 8;
@@ -195,6 +203,13 @@
   bit          transmit_noted  = 1'b0;
   bit          overrun_set     = 1'b0;
 
+  bit          frame_watch     = 1'b0;
+  longint      frame_ps        = 0;
+  int          frame_events    = 0;
+  logic        irq_last        = 1'b0;
+  int          held_edges_min  = 0;
+  int          held_edges_max  = 0;
+
   // --------------------------------------------------------------------
   // Failure and pass
   // --------------------------------------------------------------------
@@ -710,6 +725,7 @@
     end
     if (img_last !== (beat_index == IMAGE_BEATS - 1))
       fail($sformatf("img_last %b on beat %0d of image %0d", img_last, beat_index, image_index));
+    if (beat_index == IMAGE_BEATS - 1) frame_ps = clk_edge(now_ps(), 2, 1'b0);
     beat_index++;
     if (beat_index == IMAGE_BEATS) begin
       beat_index = 0;
@@ -1576,6 +1592,120 @@
   endtask
 
   // --------------------------------------------------------------------
+  // Events in quick succession
+  // --------------------------------------------------------------------
+
+  // pclk rising edges after the clk edge at event_ps, up to set_ps
+  function automatic int pclk_edges_after(input longint event_ps, input longint set_ps);
+    return int'((set_ps - pclk_edge(event_ps, 1, 1'b0)) / pclk_period_ps) + 1;
+  endfunction
+
+  // The edge that set IRQ_STATUS, one before irq rose, from the falling
+  // edge after the rise.
+  function automatic longint status_set_ps();
+    return pclk_edge(now_ps() - pclk_period_ps, 1, 1'b0) - pclk_period_ps;
+  endfunction
+
+  // With FRAME alone enabled, every rise of irq times the last frame.
+  always @(negedge pclk) begin
+    if (frame_watch && irq === 1'b1 && irq_last !== 1'b1) begin
+      if (pclk_edges_after(frame_ps, status_set_ps()) != EVENT_EDGES)
+        fail($sformatf("FRAME set at pclk edge %0d after the frame, expected %0d",
+                       pclk_edges_after(frame_ps, status_set_ps()), EVENT_EDGES));
+      frame_events++;
+    end
+    irq_last = irq;
+  end
+
+  task automatic send_block(input logic [3:0] kind, output longint count_ps);
+    send_beat({508'd0, kind}, 1'b1);
+    count_ps = clk_edge(now_ps() - clk_period_ps, 1, 1'b0) + longint'(COUNT_CYCLES) * clk_period_ps;
+  endtask
+
+  // Gives 0 when irq stays low.
+  task automatic wait_error(input longint event_ps, output int edges);
+    edges = 0;
+    repeat (16) begin
+      @(negedge pclk);
+      if (irq === 1'b1) begin
+        edges = pclk_edges_after(event_ps, status_set_ps());
+        return;
+      end
+    end
+  endtask
+
+  // Two malformed blocks, the second after idle cycles or null blocks. The
+  // first sets ERROR with nothing held. The second is held until the first
+  // flip has crossed, so it sets ERROR again after the host clears it.
+  task automatic error_pair(input int idle, input int nulls, input logic [3:0] second,
+                            input string name);
+    logic [31:0] errors;
+    logic [31:0] unused;
+    longint      first_ps;
+    longint      second_ps;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    int          edges;
+
+    read_value(ADDR_ERRORS, errors, "ERRORS");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3, {"IRQ_STATUS before blocks ", name});
+    expect_irq(1'b0, {"before blocks ", name});
+
+    @(negedge clk);
+    send_block(4'd4, first_ps);
+    repeat (nulls) send_beat(512'd0, 1'b1);
+    in_valid = 1'b0;
+    repeat (idle) @(negedge clk);
+    send_block(second, second_ps);
+    in_valid = 1'b0;
+
+    wait_error(first_ps, edges);
+    if (edges == 0) fail({"ERROR lost to two malformed blocks ", name});
+    if (edges != EVENT_EDGES)
+      fail($sformatf("ERROR set at pclk edge %0d after the first block %s, expected %0d", edges,
+                     name, EVENT_EDGES));
+    apb_transfer(1'b1, ADDR_IRQ_STATUS, 32'h2, unused, error, waits, aborted);
+    if (error || irq !== 1'b0) fail({"ERROR not cleared before the second block's event ", name});
+
+    wait_error(second_ps, edges);
+    if (edges == 0) fail({"ERROR lost to the second of two malformed blocks ", name});
+    if (edges < EVENT_EDGES || edges > HELD_EVENT_EDGES)
+      fail($sformatf("ERROR set at pclk edge %0d after the second block %s, expected %0d to %0d",
+                     edges, name, EVENT_EDGES, HELD_EVENT_EDGES));
+    if (held_edges_min == 0 || edges < held_edges_min) held_edges_min = edges;
+    if (edges > held_edges_max) held_edges_max = edges;
+
+    read_expect(ADDR_ERRORS, errors + 32'd2, '1, {"ERRORS after blocks ", name});
+    read_expect(ADDR_IRQ_STATUS, 32'h2, 32'h3, {"IRQ_STATUS after blocks ", name});
+    expect_irq(1'b1, {"with ERROR enabled after blocks ", name});
+    write_expect(ADDR_IRQ_STATUS, 32'h2, 1'b0, "IRQ_STATUS");
+    expect_irq(1'b0, {"after clearing ERROR of blocks ", name});
+  endtask
+
+  // Malformed run, at the end: pairs of malformed blocks 0 to 12 cycles
+  // apart, across null blocks, and with a receive header ending early.
+  task automatic error_pair_checks();
+    frame_watch = 1'b0;
+    if (frame_events == 0) fail("no FRAME event timed");
+    $display("FRAME set at pclk edge %0d after each of %0d frames", EVENT_EDGES, frame_events);
+    if (!expect_header) fail("stream ended inside a block");
+    write_expect(ADDR_IRQ_ENABLE, 32'h2, 1'b0, "IRQ_ENABLE");
+
+    for (int idle = 0; idle <= 12; idle++)
+      error_pair(idle, 0, 4'd4, $sformatf("%0d cycles apart", idle));
+    for (int nulls = 1; nulls <= 6; nulls++)
+      error_pair(0, nulls, 4'd4, $sformatf("across %0d null blocks", nulls));
+    for (int idle = 0; idle <= 2; idle++)
+      error_pair(idle, 0, 4'd2, $sformatf("%0d cycles apart, the second ending early", idle));
+    error_pair(0, 1, 4'd2, "across a null block, the second ending early");
+
+    $display("ERROR set at pclk edge %0d after a first block, %0d to %0d after a held second",
+             EVENT_EDGES, held_edges_min, held_edges_max);
+    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
+  endtask
+
+  // --------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------
 
@@ -1632,6 +1762,10 @@
     if (id[31:8] !== ID_UPPER || (lanes != 4 && lanes != 8))
       fail($sformatf("ID %08h", id));
     if (test_name == "preset") write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");
+    if (test_name == "malformed") begin
+      write_expect(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
+      frame_watch = 1'b1;
+    end
 
     fork
       stream_driver();
@@ -1655,6 +1789,7 @@
     wait (image_index >= image_count && beat_index == 0);
     repeat (3000) @(negedge clk);
     if (image_index != image_count || beat_index != 0) fail("image beats after the last image");
+    if (test_name == "malformed") error_pair_checks();
     transmit_reset_check();
     pass();
   end
