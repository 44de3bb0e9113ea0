// ============================================================================
// synchronizer.sv   Two-flop synchronizer for crossing signals
// ============================================================================

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset here: the source side holds a defined value during every reset,
  // and the receiving reset lasts longer than two cycles.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
