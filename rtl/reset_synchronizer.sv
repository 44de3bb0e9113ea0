// ============================================================================
// reset_synchronizer.sv   Reset synchronizer with synchronous assertion
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic released_n;
  logic [1:0] pipe;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode takes the port directly, since scan cannot control the
  // asynchronous flops.
  assign released_n = test_mode ? reset_n : stage2;

  // Two plain flops make assertion synchronous to this clock too, so no
  // functional flop sees the reset edge at an arbitrary point of the cycle.
  always_ff @(posedge clk) begin
    pipe[0] <= ~released_n;
    pipe[1] <= pipe[0];
  end

  assign reset = pipe[1];

endmodule
