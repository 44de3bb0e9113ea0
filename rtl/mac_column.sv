// ============================================================================
// mac_column.sv   One weight-times-input column of an adder tree
// ============================================================================

module mac_column (
  input  logic               clk,
  input  logic signed [7:0]  weight,
  input  logic        [7:0]  next_operand,
  output logic signed [16:0] product
);

  logic        [7:0]  operand;
  logic signed [11:0] low_product;
  logic signed [11:0] high_product;

  // operand, aligned with the fanned-out weight word
  always_ff @(posedge clk) begin
    operand <= next_operand;
  end

  // The multiply is split at the operand nibbles so that each half and the
  // final sum fit one stage.
  always_ff @(posedge clk) begin
    low_product  <= weight * $signed({1'b0, operand[3:0]});
    high_product <= weight * $signed({1'b0, operand[7:4]});
  end

  always_ff @(posedge clk) begin
    product <= 17'(low_product) + (17'(high_product) <<< 4);
  end

endmodule
