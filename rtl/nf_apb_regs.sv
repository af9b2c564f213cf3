// ----------------------------------------------------------------------
// nf_apb_regs.sv
// APB slave, register map and handshake to clk
// ----------------------------------------------------------------------

module nf_apb_regs #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst,
  // Byte address bits 1:0 and the write data above the widest register
  // are not used. Nor is penable, since a transfer is taken in the first
  // cycle of psel.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic        penable,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        pwrite,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst,
  input  logic        clk_reset_level,
  output logic        enable,
  input  logic        computing,
  input  logic        draining,
  input  logic        discarding,
  input  logic        stall_pulse,
  input  logic        tx_header,
  input  logic        tx_loaded,
  input  logic        block_error,
  input  logic        blk_valid,
  input  logic        blk_transmit_end,
  input  logic        frame_done
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID         = 10'd0;
  localparam logic [9:0]  WORD_CTRL       = 10'd1;
  localparam logic [9:0]  WORD_STATUS     = 10'd2;
  localparam logic [9:0]  WORD_TX_CYCLES  = 10'd3;
  localparam logic [9:0]  WORD_STALLS     = 10'd4;
  localparam logic [9:0]  WORD_FRAMES     = 10'd5;
  localparam logic [9:0]  WORD_ERRORS     = 10'd6;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'd7;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd8;

  localparam logic [31:0] ID_VALUE        = {16'h4E46, 8'd1, 8'(LANES)};

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    if (value == '1) begin
      return value;
    end
    return value + 32'd1;
  endfunction

  // ======================================================================
  // pclk side
  // ======================================================================

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_WAIT_ACK,
    APB_DONE,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic [2:0]  held_index;
  logic        held_write;
  logic        held_data;
  logic [31:0] return_capture;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;

  logic        ack;
  logic [31:0] return_data;
  logic        frame_toggle;
  logic        error_toggle;

  // ----------------------------------------------------------------------
  // Crossings into pclk
  // ----------------------------------------------------------------------

  logic       ack_seen;
  logic       clk_in_reset;
  logic [1:0] toggles_seen;
  logic [1:0] toggles_last;
  logic       clk_in_reset_last;

  nf_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  nf_sync u_level_sync (
    .clk (pclk),
    .d   (clk_reset_level),
    .q   (clk_in_reset)
  );

  nf_sync #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk (pclk),
    .d   ({error_toggle, frame_toggle}),
    .q   (toggles_seen)
  );

  // ----------------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------------

  logic [9:0]  word;
  logic        start;
  logic        mapped;
  logic        clk_register;
  logic        read_only;
  logic        refuse;
  logic [31:0] local_read;

  assign word         = paddr[11:2];
  assign start        = psel && apb_state == APB_IDLE;
  assign mapped       = word <= WORD_IRQ_ENABLE;
  assign clk_register = word >= WORD_CTRL && word <= WORD_ERRORS;
  assign read_only    = word == WORD_ID || (word >= WORD_STATUS && word <= WORD_ERRORS);
  assign refuse       = !mapped || (pwrite && read_only) || (clk_register && clk_in_reset);

  always_comb begin
    case (word)
      WORD_ID:         local_read = ID_VALUE;
      WORD_IRQ_STATUS: local_read = {29'd0, irq_status};
      WORD_IRQ_ENABLE: local_read = {29'd0, irq_enable};
      default:         local_read = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Transfer state machine
  // ----------------------------------------------------------------------

  logic local_write;

  assign local_write = start && !refuse && !clk_register && pwrite;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      case (apb_state)
        // A transfer normally starts in its setup phase. One whose setup
        // phase fell in the last cycles of presetn starts in its access
        // phase instead and completes a cycle later.
        APB_IDLE: begin
          if (start) begin
            if (refuse) begin
              pready    <= 1'b1;
              pslverr   <= 1'b1;
              prdata    <= '0;
              apb_state <= APB_RESPOND;
            end else if (clk_register) begin
              apb_state <= APB_ISSUE;
            end else begin
              pready    <= 1'b1;
              pslverr   <= 1'b0;
              prdata    <= pwrite ? '0 : local_read;
              apb_state <= APB_RESPOND;
            end
          end
        end

        // A new request waits for the acknowledge of an older one to fall,
        // which matters only after presetn cut a handshake short.
        APB_ISSUE: begin
          if (clk_in_reset) begin
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
            apb_state <= APB_RESPOND;
          end else if (!ack_seen) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT_ACK;
          end
        end

        APB_WAIT_ACK: begin
          if (ack_seen) begin
            request   <= 1'b0;
            apb_state <= APB_DONE;
          end else if (clk_in_reset) begin
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
            apb_state <= APB_RESPOND;
          end
        end

        APB_DONE: begin
          pready    <= 1'b1;
          pslverr   <= 1'b0;
          prdata    <= held_write ? '0 : return_capture;
          apb_state <= APB_RESPOND;
        end

        default: begin
          pready    <= 1'b0;
          pslverr   <= 1'b0;
          prdata    <= '0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      held_index <= word[2:0];
      held_write <= pwrite;
      held_data  <= pwdata[0];
    end
  end

  // return data, captured as it crosses
  always_ff @(posedge pclk) begin
    if (apb_state == APB_WAIT_ACK && ack_seen) begin
      return_capture <= return_data;
    end
  end

  // ----------------------------------------------------------------------
  // Events and interrupt
  // ----------------------------------------------------------------------

  logic [2:0] events;
  logic [2:0] status_clear;

  // The toggle copies follow in every cycle, so that no reset of either
  // domain raises an event. Events are taken only outside a clk reset.
  always_ff @(posedge pclk) begin
    toggles_last <= toggles_seen;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      clk_in_reset_last <= 1'b1;
    end else begin
      clk_in_reset_last <= clk_in_reset;
    end
  end

  assign events[0]    = !clk_in_reset && toggles_seen[0] != toggles_last[0];
  assign events[1]    = !clk_in_reset && toggles_seen[1] != toggles_last[1];
  assign events[2]    = clk_in_reset && !clk_in_reset_last;
  assign status_clear = (local_write && word == WORD_IRQ_STATUS) ? pwdata[2:0] : 3'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | events;
      if (local_write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= pwdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ======================================================================
  // clk side
  // ======================================================================

  logic        request_seen;
  logic        request_last;
  logic        request_rise;
  logic        access_valid;
  logic        access_loaded;
  logic [2:0]  access_index;
  logic        access_write;
  logic        access_data;

  nf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  // The previous request resets to 1, so a request still high from before
  // a clk reset is never taken as new.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_last  <= 1'b1;
      access_valid  <= 1'b0;
      access_loaded <= 1'b0;
      ack           <= 1'b0;
    end else begin
      request_last  <= request_seen;
      access_valid  <= request_rise;
      access_loaded <= access_valid;
      if (access_loaded) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  assign request_rise = request_seen && !request_last;

  always_ff @(posedge clk) begin
    if (request_rise) begin
      access_index <= held_index;
      access_write <= held_write;
      access_data  <= held_data;
    end
  end

  // ----------------------------------------------------------------------
  // Control and counters
  // ----------------------------------------------------------------------

  logic        transmit_end;
  logic        timing;
  logic        header_open;
  logic [1:0]  pending;
  logic [1:0]  pending_next;
  logic [31:0] cycle_count;
  logic [31:0] stall_count;
  logic [31:0] tx_cycles;
  logic [31:0] stalls;
  logic [31:0] frames;
  logic [31:0] errors;

  assign transmit_end = blk_valid && blk_transmit_end;
  assign pending_next = pending + {1'b0, tx_loaded} - {1'b0, transmit_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (access_valid && access_write && access_index == WORD_CTRL[2:0]) begin
      enable <= access_data;
    end
  end

  // A transmit is timed from its grid header, or from the end of the
  // previous transmit when that comes later.
  always_ff @(posedge clk) begin
    if (rst) begin
      timing      <= 1'b0;
      header_open <= 1'b0;
      pending     <= '0;
      cycle_count <= '0;
      stall_count <= '0;
      tx_cycles   <= '0;
      stalls      <= '0;
    end else begin
      pending <= pending_next;

      if (tx_header) begin
        header_open <= 1'b1;
      end else if (tx_loaded || block_error) begin
        header_open <= 1'b0;
      end

      if (transmit_end) begin
        tx_cycles   <= cycle_count;
        stalls      <= stall_pulse ? saturating_increment(stall_count) : stall_count;
        stall_count <= '0;
        timing      <= pending_next != 2'd0 || header_open || tx_header;
        cycle_count <= 32'd1;
      end else begin
        if (stall_pulse) begin
          stall_count <= saturating_increment(stall_count);
        end
        if (tx_header && !timing) begin
          timing      <= 1'b1;
          cycle_count <= 32'd1;
        end else if (block_error && header_open && pending == 2'd0) begin
          timing <= 1'b0;
        end else if (timing) begin
          cycle_count <= saturating_increment(cycle_count);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames       <= '0;
      errors       <= '0;
      frame_toggle <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      if (frame_done) begin
        frames       <= saturating_increment(frames);
        frame_toggle <= !frame_toggle;
      end
      if (block_error) begin
        errors       <= saturating_increment(errors);
        error_toggle <= !error_toggle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Return data
  // ----------------------------------------------------------------------

  // No reset, and loaded only for a request, so that a clk reset cannot
  // change it while pclk captures it.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      case (access_index)
        WORD_CTRL[2:0]:      return_data <= {31'd0, enable};
        WORD_STATUS[2:0]:    return_data <= {29'd0, discarding, draining, computing};
        WORD_TX_CYCLES[2:0]: return_data <= tx_cycles;
        WORD_STALLS[2:0]:    return_data <= stalls;
        WORD_FRAMES[2:0]:    return_data <= frames;
        WORD_ERRORS[2:0]:    return_data <= errors;
        default:             return_data <= '0;
      endcase
    end
  end

endmodule
