// ============================================================================
// saturating_counter.sv   Event counter that stops at its maximum
// ============================================================================

module saturating_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  event_pulse,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + {{(WIDTH + 1 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (event_pulse) begin
      count <= sum[WIDTH] ? {WIDTH{1'b1}} : sum[WIDTH-1:0];
    end
  end

endmodule
