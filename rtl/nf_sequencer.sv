// ----------------------------------------------------------------------
// nf_sequencer.sv
// Buffer states, group start and block sweep
// ----------------------------------------------------------------------

module nf_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             tx_loaded,
  input  logic             tx_loaded_buf,
  input  logic             tx_first,
  input  logic             tx_last,
  input  logic [5:0]       tx_groups_m1,
  input  logic             rx_loaded,
  input  logic             rx_loaded_buf,
  input  logic [63:0]      rx_weights,
  input  logic             trace_loaded,
  input  logic             drain_busy,
  output logic [1:0]       tx_buf_free,
  output logic [1:0]       rx_buf_free,
  output logic             sample_free,
  input  logic             hold,
  input  logic             last_cell_read,
  output logic             row_valid,
  output logic [9:0]       row_block,
  output logic [1:0]       row_element,
  output logic             row_group_last,
  output logic             group_tx_buffer,
  output logic             group_rx_buffer,
  output logic [3:0][15:0] group_weights,
  input  logic             address_valid,
  input  logic [9:0]       address_block,
  input  logic [1:0]       address_element,
  input  logic             address_group_last,
  output logic             blk_valid,
  output logic [9:0]       blk_index,
  output logic             blk_overwrite,
  output logic             blk_transmit_end,
  output logic             blk_frame_end,
  output logic             computing
);

  localparam logic [9:0] LAST_BLOCK = 10'(4096 / LANES - 1);

  logic shift;
  logic start;
  logic sweep_end;
  logic last_read;

  assign shift          = ~hold;
  assign row_group_last = (row_block == LAST_BLOCK) & (row_element == 2'd3);
  assign sweep_end      = shift & row_valid & row_group_last;
  assign last_read      = address_valid & ~hold & address_group_last;

  // ----------------------------------------------------------------------
  // Transmit-grid buffers
  // ----------------------------------------------------------------------

  // The pointer names the oldest full buffer, which is the one in use. A
  // buffer is freed by the receive-word read of the group's last cell.
  logic [1:0]      tx_full;
  logic [1:0]      tx_full_next;
  logic [1:0]      tx_first_flag;
  logic [1:0]      tx_last_flag;
  logic [1:0][5:0] tx_groups;
  logic            tx_pointer;
  logic            tx_pointer_next;
  logic            group_transmit_end;

  always_comb begin
    tx_full_next = tx_full;
    if (last_cell_read && group_transmit_end) begin
      tx_full_next[tx_pointer] = 1'b0;
    end
    if (tx_loaded) begin
      tx_full_next[tx_loaded_buf] = 1'b1;
    end
    tx_pointer_next = tx_pointer;
    if (!tx_full_next[tx_pointer] && tx_full_next[~tx_pointer]) begin
      tx_pointer_next = ~tx_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_full     <= '0;
      tx_pointer  <= 1'b0;
      tx_buf_free <= 2'b11;
    end else begin
      tx_full     <= tx_full_next;
      tx_pointer  <= tx_pointer_next;
      tx_buf_free <= ~tx_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_loaded) begin
      tx_first_flag[tx_loaded_buf] <= tx_first;
      tx_last_flag[tx_loaded_buf]  <= tx_last;
      tx_groups[tx_loaded_buf]     <= tx_groups_m1;
    end
  end

  assign group_tx_buffer = tx_pointer;

  // ----------------------------------------------------------------------
  // Receive-grid buffers
  // ----------------------------------------------------------------------

  logic [1:0]       rx_full;
  logic [1:0]       rx_full_next;
  logic [1:0][63:0] rx_weight;
  logic             rx_pointer;
  logic             rx_pointer_next;

  always_comb begin
    rx_full_next = rx_full;
    if (last_cell_read) begin
      rx_full_next[rx_pointer] = 1'b0;
    end
    if (rx_loaded) begin
      rx_full_next[rx_loaded_buf] = 1'b1;
    end
    rx_pointer_next = rx_pointer;
    if (!rx_full_next[rx_pointer] && rx_full_next[~rx_pointer]) begin
      rx_pointer_next = ~rx_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_full     <= '0;
      rx_pointer  <= 1'b0;
      rx_buf_free <= 2'b11;
    end else begin
      rx_full     <= rx_full_next;
      rx_pointer  <= rx_pointer_next;
      rx_buf_free <= ~rx_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_loaded) begin
      rx_weight[rx_loaded_buf] <= rx_weights;
    end
  end

  assign group_rx_buffer = rx_pointer;

  // ----------------------------------------------------------------------
  // Sample memory
  // ----------------------------------------------------------------------

  // Freed a cycle after the last read leaves the arbiter, so that a load
  // can never meet a read at the bank address repeaters. A start needs a
  // loaded trace and no release in flight, so sample_free does not
  // depend on it.
  logic sample_loaded;
  logic sample_loaded_next;
  logic sample_in_use;
  logic sample_in_use_next;
  logic sample_release;

  assign sample_loaded_next = trace_loaded | (sample_loaded & ~start);
  assign sample_in_use_next = (sample_in_use | start) & ~sample_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_loaded  <= 1'b0;
      sample_in_use  <= 1'b0;
      sample_release <= 1'b0;
      sample_free    <= 1'b1;
    end else begin
      sample_loaded  <= sample_loaded_next;
      sample_in_use  <= sample_in_use_next;
      sample_release <= last_read;
      sample_free    <= ~(trace_loaded | sample_loaded | (sample_in_use & ~sample_release));
    end
  end

  // ----------------------------------------------------------------------
  // Group start
  // ----------------------------------------------------------------------

  // Group 0 of a frame's first transmit also waits for the drain.
  logic [5:0] group_index;
  logic       group_overwrite;
  logic       group_frame_end;
  logic       first_of_frame;

  assign first_of_frame = (group_index == 6'd0) & tx_first_flag[tx_pointer];
  assign start          = shift
                        & ~row_valid
                        & tx_full[tx_pointer]
                        & rx_full[rx_pointer]
                        & sample_loaded
                        & ~sample_in_use
                        & ~(first_of_frame & drain_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_index <= '0;
    end else if (sweep_end) begin
      if (group_transmit_end) begin
        group_index <= '0;
      end else begin
        group_index <= group_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_overwrite    <= 1'b0;
      group_transmit_end <= 1'b0;
      group_frame_end    <= 1'b0;
    end else if (start) begin
      group_overwrite    <= first_of_frame;
      group_transmit_end <= (group_index == tx_groups[tx_pointer]);
      group_frame_end    <= (group_index == tx_groups[tx_pointer]) & tx_last_flag[tx_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_weights <= rx_weight[rx_pointer];
    end
  end

  // ----------------------------------------------------------------------
  // Block sweep
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (shift) begin
      if (row_valid) begin
        row_valid <= ~row_group_last;
      end else begin
        row_valid <= start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      if (row_valid) begin
        row_element <= row_element + 2'd1;
        if (row_element == 2'd3) begin
          row_block <= row_block + 10'd1;
        end
      end else begin
        row_element <= 2'd0;
        row_block   <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Block tags, edges 1 to 14
  // ----------------------------------------------------------------------

  // A block is complete when its fourth element leaves the address
  // register, and its sums are in the lanes' group sums at edge 14.
  logic [13:1]      tag_valid;
  logic [13:1][9:0] tag_block;
  logic [13:1]      tag_group_last;
  logic [13:1]      tag_overwrite;
  logic [13:1]      tag_transmit_end;
  logic [13:1]      tag_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      blk_valid <= 1'b0;
      computing <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[12:1], address_valid & ~hold & (address_element == 2'd3)};
      blk_valid <= tag_valid[13];
      if (start) begin
        computing <= 1'b1;
      end else if (tag_valid[13] && tag_group_last[13]) begin
        computing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_block        <= {tag_block[12:1], address_block};
    tag_group_last   <= {tag_group_last[12:1], address_group_last};
    tag_overwrite    <= {tag_overwrite[12:1], group_overwrite};
    tag_transmit_end <= {tag_transmit_end[12:1], group_transmit_end};
    tag_frame_end    <= {tag_frame_end[12:1], group_frame_end};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_index        <= '0;
      blk_overwrite    <= 1'b0;
      blk_transmit_end <= 1'b0;
      blk_frame_end    <= 1'b0;
    end else if (tag_valid[13]) begin
      blk_index        <= tag_block[13];
      blk_overwrite    <= tag_overwrite[13];
      blk_transmit_end <= tag_transmit_end[13] & tag_group_last[13];
      blk_frame_end    <= tag_frame_end[13] & tag_group_last[13];
    end
  end

endmodule
