// ============================================================================
// adder_tree.sv   Balanced sum of eight column products
// ============================================================================

module adder_tree (
  input  logic               clk,
  input  logic signed [16:0] products [8],
  output logic signed [19:0] sum
);

  logic signed [17:0] pair_sums [4];
  logic signed [18:0] half_sums [2];

  // first level
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sums[pair] = products[2*pair] + products[2*pair+1];
    end
  end

  // second level
  always_ff @(posedge clk) begin
    half_sums[0] <= pair_sums[0] + pair_sums[1];
    half_sums[1] <= pair_sums[2] + pair_sums[3];
  end

  // third level
  always_ff @(posedge clk) begin
    sum <= half_sums[0] + half_sums[1];
  end

endmodule
