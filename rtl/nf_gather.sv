// ----------------------------------------------------------------------
// nf_gather.sv
// Bank arbiter, return repeaters and lane select
// ----------------------------------------------------------------------

module nf_gather #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    address_valid,
  input  logic [1:0]              address_element,
  input  logic [2:0]              address_pass_now,
  input  logic [LANES-1:0]        address_in_range,
  input  logic [LANES-1:0][9:0]   address_index,
  input  logic [LANES-1:0][2:0]   address_pass,
  output logic [15:0]             bank_read,
  output logic [15:0][7:0]        bank_word,
  input  logic [15:0]             read_valid,
  input  logic [15:0][31:0]       read_data,
  output logic [LANES-1:0]        lane_served,
  output logic [LANES-1:0][31:0]  lane_sample
);

  // ----------------------------------------------------------------------
  // Arbiter, edge 1
  // ----------------------------------------------------------------------

  // Lanes of one bank in one pass need the same word, so the bank's word
  // is an OR over its requesting lanes.
  logic [LANES-1:0]       request;
  logic [15:0]            bank_read_next;
  logic [15:0][7:0]       bank_word_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = address_valid
                    & address_in_range[lane]
                    & (address_pass[lane] == address_pass_now);
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_read_next[bank] = 1'b0;
      bank_word_next[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request[lane] && (address_index[lane][3:0] == 4'(bank))) begin
          bank_read_next[bank] = 1'b1;
          bank_word_next[bank] = bank_word_next[bank] | {address_element, address_index[lane][9:4]};
        end
      end
    end
  end

  logic [5:1][LANES-1:0]      served;
  logic [5:1][LANES-1:0][3:0] lane_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= '0;
      served    <= '0;
    end else begin
      bank_read <= bank_read_next;
      served    <= {served[4:1], request};
    end
  end

  always_ff @(posedge clk) begin
    bank_word <= bank_word_next;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[1][lane] <= address_index[lane][3:0];
    end
    lane_bank[5:2] <= lane_bank[4:1];
  end

  // ----------------------------------------------------------------------
  // Return repeaters, edge 5
  // ----------------------------------------------------------------------

  logic [15:0][31:0] return_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (read_valid[bank]) begin
        return_data[bank] <= read_data[bank];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane select, edge 6
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_served <= '0;
    end else begin
      lane_served <= served[5];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (served[5][lane]) begin
        lane_sample[lane] <= return_data[lane_bank[5][lane]];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // A lane's rotator input loads on lane_served, so the sample of a pass
  // planned in the address register reaches the lane at edge 7. The check
  // waits for a known reset because the reset synchronizer starts unknown.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_served[lane] == $past(request[lane], 6));
  end

endmodule
