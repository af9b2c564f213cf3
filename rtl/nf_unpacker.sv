// ----------------------------------------------------------------------
// nf_unpacker.sv
// Input stream, block headers and memory write ports
// ----------------------------------------------------------------------

module nf_unpacker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [511:0] in_data,
  output logic         in_ready,
  input  logic         enable,

  output logic         tx_loaded,
  output logic         tx_loaded_buf,
  output logic         tx_first,
  output logic         tx_last,
  output logic [5:0]   tx_groups_m1,
  output logic         rx_loaded,
  output logic         rx_loaded_buf,
  output logic [63:0]  rx_weights,
  output logic         trace_loaded,

  output logic         grid_wr_valid,
  output logic [1:0]   grid_wr_bank,
  output logic [6:0]   grid_wr_addr,
  output logic [63:0]  grid_wr_data,
  input  logic         grid_wr_ready,
  output logic         sample_wr_valid,
  output logic [7:0]   sample_wr_addr,
  output logic [511:0] sample_wr_data,

  input  logic [1:0]   tx_buf_free,
  input  logic [1:0]   rx_buf_free,
  input  logic         sample_free,

  output logic         tx_header,
  output logic         block_error,
  output logic         discarding
);

  localparam logic [3:0] TYPE_NULL     = 4'd0;
  localparam logic [3:0] TYPE_TRANSMIT = 4'd1;
  localparam logic [3:0] TYPE_RECEIVE  = 4'd2;
  localparam logic [3:0] TYPE_TRACE    = 4'd3;

  localparam logic [7:0] TRANSMIT_FINAL = 8'd2;
  localparam logic [7:0] RECEIVE_FINAL  = 8'd10;
  localparam logic [7:0] TRACE_FINAL    = 8'd255;

  typedef enum logic [2:0] {
    UNPACK_SKIP,
    UNPACK_HEADER,
    UNPACK_TRANSMIT,
    UNPACK_RECEIVE,
    UNPACK_TRACE,
    UNPACK_FINISH
  } unpack_state_t;

  unpack_state_t state;

  // ----------------------------------------------------------------------
  // Input register and skid buffer
  // ----------------------------------------------------------------------

  logic         edge_valid;
  logic         edge_last;
  logic [511:0] edge_data;
  logic         edge_clk;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         skid_load;
  logic         skid_clk;
  logic         head_valid;
  logic         head_last;
  logic [511:0] head_data;
  logic         ready;
  logic         consume;

  assign head_valid = skid_valid || edge_valid;
  assign head_last  = skid_valid ? skid_last : edge_last;
  assign head_data  = skid_valid ? skid_data : edge_data;
  assign consume    = head_valid && ready;

  // in_ready is high only with the skid register empty, so a beat taken
  // while the head stalls always has a place.
  assign skid_load       = skid_valid ? consume : (edge_valid && !consume);
  assign skid_valid_next = skid_valid ? (edge_valid || !consume) : (edge_valid && !consume);

  nf_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (in_ready || rst),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_last  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (in_ready) begin
        edge_valid <= in_valid;
        edge_last  <= in_last;
      end else if (consume) begin
        edge_valid <= 1'b0;
      end
      in_ready <= !skid_valid_next;
    end
  end

  nf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load || rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= edge_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_last <= edge_last;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Buffer states from the compute side
  // ----------------------------------------------------------------------

  logic [1:0] tx_free_seen;
  logic [1:0] rx_free_seen;
  logic       sample_free_seen;
  logic       tx_pointer;
  logic       rx_pointer;
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_free_seen     <= '0;
      rx_free_seen     <= '0;
      sample_free_seen <= 1'b0;
    end else begin
      tx_free_seen     <= tx_buf_free;
      rx_free_seen     <= rx_buf_free;
      sample_free_seen <= sample_free;
    end
  end

  // ----------------------------------------------------------------------
  // Header decode and readiness
  // ----------------------------------------------------------------------

  logic [3:0] head_type;
  logic       head_first;
  logic       head_skipped;
  logic       head_waits;
  logic       grid_busy;
  logic [5:0] node_remaining;
  logic [7:0] beat_index;
  logic       beat_final;

  assign head_type    = head_data[3:0];
  assign head_first   = head_data[8];
  assign head_skipped = discarding && !(head_type == TYPE_TRANSMIT && head_first);
  assign grid_busy    = node_remaining != 6'd0 || grid_wr_valid;

  // A header waits for its buffer only when a payload follows it.
  always_comb begin
    head_waits = 1'b0;
    if (!head_skipped && !head_last) begin
      case (head_type)
        TYPE_TRANSMIT: head_waits = !tx_free_seen[tx_pointer];
        TYPE_RECEIVE:  head_waits = !rx_free_seen[rx_pointer];
        TYPE_TRACE:    head_waits = !sample_free_seen;
        default:       head_waits = 1'b0;
      endcase
    end
  end

  always_comb begin
    case (state)
      UNPACK_SKIP:     ready = 1'b1;
      UNPACK_HEADER:   ready = enable && settle == 2'd0 && !grid_busy && !head_waits;
      UNPACK_TRANSMIT: ready = node_remaining == 6'd0;
      UNPACK_RECEIVE:  ready = node_remaining == 6'd0;
      UNPACK_TRACE:    ready = 1'b1;
      default:         ready = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      UNPACK_TRANSMIT: beat_final = beat_index == TRANSMIT_FINAL;
      UNPACK_RECEIVE:  beat_final = beat_index == RECEIVE_FINAL;
      default:         beat_final = beat_index == TRACE_FINAL;
    endcase
  end

  // ----------------------------------------------------------------------
  // Block state machine
  // ----------------------------------------------------------------------

  logic       grid_kind;
  logic       grid_buffer;
  logic       restart_block;
  logic       finish_trace;
  logic       node_start;
  logic       payload_error;
  logic       last_missing;

  assign node_start    = consume && (state == UNPACK_TRANSMIT || state == UNPACK_RECEIVE);
  assign payload_error = head_last && !beat_final;
  assign last_missing  = beat_final && !head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= UNPACK_SKIP;
      discarding    <= 1'b1;
      restart_block <= 1'b0;
      finish_trace  <= 1'b0;
      beat_index    <= '0;
      grid_kind     <= 1'b0;
      grid_buffer   <= 1'b0;
      tx_pointer    <= 1'b0;
      rx_pointer    <= 1'b0;
      settle        <= '0;
      tx_header     <= 1'b0;
      block_error   <= 1'b0;
      tx_loaded     <= 1'b0;
      rx_loaded     <= 1'b0;
      trace_loaded  <= 1'b0;
      tx_loaded_buf <= 1'b0;
      rx_loaded_buf <= 1'b0;
      tx_first      <= 1'b0;
      tx_last       <= 1'b0;
      tx_groups_m1  <= '0;
    end else begin
      tx_header    <= 1'b0;
      block_error  <= 1'b0;
      tx_loaded    <= 1'b0;
      rx_loaded    <= 1'b0;
      trace_loaded <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (state)
        UNPACK_SKIP: begin
          if (consume && head_last) begin
            state <= UNPACK_HEADER;
          end
        end

        UNPACK_HEADER: begin
          if (consume) begin
            beat_index <= '0;
            if (head_skipped) begin
              if (!head_last) begin
                state <= UNPACK_SKIP;
              end
            end else begin
              case (head_type)
                TYPE_NULL: begin
                  if (!head_last) begin
                    block_error <= 1'b1;
                    state       <= UNPACK_SKIP;
                  end
                end

                TYPE_TRANSMIT: begin
                  if (head_last) begin
                    block_error <= 1'b1;
                  end else begin
                    tx_header     <= 1'b1;
                    tx_first      <= head_first;
                    tx_last       <= head_data[9];
                    tx_groups_m1  <= head_data[21:16];
                    grid_kind     <= 1'b1;
                    grid_buffer   <= tx_pointer;
                    restart_block <= discarding;
                    discarding    <= 1'b0;
                    state         <= UNPACK_TRANSMIT;
                  end
                end

                TYPE_RECEIVE: begin
                  if (head_last) begin
                    block_error <= 1'b1;
                  end else begin
                    grid_kind     <= 1'b0;
                    grid_buffer   <= rx_pointer;
                    restart_block <= 1'b0;
                    state         <= UNPACK_RECEIVE;
                  end
                end

                TYPE_TRACE: begin
                  if (head_last) begin
                    block_error <= 1'b1;
                  end else begin
                    restart_block <= 1'b0;
                    state         <= UNPACK_TRACE;
                  end
                end

                default: begin
                  block_error <= 1'b1;
                  if (!head_last) begin
                    state <= UNPACK_SKIP;
                  end
                end
              endcase
            end
          end
        end

        // A malformed first transmit after a reset sends the restart rule
        // back to its search.
        UNPACK_TRANSMIT,
        UNPACK_RECEIVE,
        UNPACK_TRACE: begin
          if (consume) begin
            beat_index <= beat_index + 8'd1;
            if (payload_error) begin
              block_error <= 1'b1;
              discarding  <= restart_block;
              state       <= UNPACK_HEADER;
            end else if (last_missing) begin
              block_error <= 1'b1;
              discarding  <= restart_block;
              state       <= UNPACK_SKIP;
            end else if (beat_final) begin
              finish_trace <= state == UNPACK_TRACE;
              state        <= UNPACK_FINISH;
            end
          end
        end

        // Loads are announced once every write has left, and headers wait
        // two more cycles so that the buffer states have seen the load.
        default: begin
          if (finish_trace) begin
            trace_loaded <= 1'b1;
            settle       <= 2'd2;
            state        <= UNPACK_HEADER;
          end else if (!grid_busy) begin
            if (grid_kind) begin
              tx_loaded     <= 1'b1;
              tx_loaded_buf <= grid_buffer;
              tx_pointer    <= !tx_pointer;
            end else begin
              rx_loaded     <= 1'b1;
              rx_loaded_buf <= grid_buffer;
              rx_pointer    <= !rx_pointer;
            end
            settle <= 2'd2;
            state  <= UNPACK_HEADER;
          end
        end
      endcase
    end
  end

  // receive weights, valid with rx_loaded
  always_ff @(posedge clk) begin
    if (consume && state == UNPACK_HEADER && head_type == TYPE_RECEIVE) begin
      rx_weights <= head_data[79:16];
    end
  end

  // ----------------------------------------------------------------------
  // Payload register, shared by grid nodes and sample words
  // ----------------------------------------------------------------------

  logic beat_load;
  logic beat_clk;

  assign beat_load = consume && (state == UNPACK_TRANSMIT || state == UNPACK_RECEIVE || state == UNPACK_TRACE);

  nf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load || rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sample_wr_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_wr_valid <= 1'b0;
    end else begin
      sample_wr_valid <= consume && state == UNPACK_TRACE;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && state == UNPACK_TRACE) begin
      sample_wr_addr <= beat_index;
    end
  end

  // ----------------------------------------------------------------------
  // Grid node serializer
  // ----------------------------------------------------------------------

  logic [4:0]  node_index;
  logic [3:0]  node_x;
  logic [3:0]  node_y;
  logic [4:0]  node_word;
  logic [63:0] node_value;
  logic        node_move;
  logic        grid_clk;

  assign node_move = node_remaining != 6'd0 && (!grid_wr_valid || grid_wr_ready);
  assign node_word = {node_y[3:1], 2'b00} + {2'b00, node_y[3:1]} + {2'b00, node_x[3:1]};

  always_comb begin
    if (grid_kind) begin
      node_value = {48'd0, sample_wr_data[16 * node_index +: 16]};
    end else begin
      node_value = sample_wr_data[64 * node_index[2:0] +: 64];
    end
  end

  // Nodes past 80 are left in the last beat unwritten.
  always_ff @(posedge clk) begin
    if (rst) begin
      node_remaining <= '0;
      node_index     <= '0;
      node_x         <= '0;
      node_y         <= '0;
      grid_wr_valid  <= 1'b0;
    end else begin
      if (consume && state == UNPACK_HEADER) begin
        node_x <= '0;
        node_y <= '0;
      end

      if (node_start) begin
        node_index <= '0;
        if (state == UNPACK_TRANSMIT) begin
          node_remaining <= beat_index == TRANSMIT_FINAL ? 6'd17 : 6'd32;
        end else begin
          node_remaining <= beat_index == RECEIVE_FINAL ? 6'd1 : 6'd8;
        end
      end else if (node_move) begin
        node_index     <= node_index + 5'd1;
        node_remaining <= node_remaining - 6'd1;
        if (node_x == 4'd8) begin
          node_x <= '0;
          node_y <= node_y + 4'd1;
        end else begin
          node_x <= node_x + 4'd1;
        end
      end

      if (node_move) begin
        grid_wr_valid <= 1'b1;
      end else if (grid_wr_ready) begin
        grid_wr_valid <= 1'b0;
      end
    end
  end

  nf_clock_gate u_grid_gate (
    .clk       (clk),
    .enable    (node_move || rst),
    .scan_en   (scan_en),
    .gated_clk (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    grid_wr_bank <= {node_y[0], node_x[0]};
    grid_wr_addr <= {grid_kind, grid_buffer, node_word};
    grid_wr_data <= node_value;
  end

endmodule
