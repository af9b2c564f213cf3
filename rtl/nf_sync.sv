// ----------------------------------------------------------------------
// nf_sync.sv
// Two-flop synchronizer into the receiving clock
// ----------------------------------------------------------------------

module nf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset: the receiving logic is held in its own reset long enough
  // for both stages to settle.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
