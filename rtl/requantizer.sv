// ============================================================================
// requantizer.sv   Accumulate, shift, bias and clamp one layer output
// ============================================================================

module requantizer (
  input  logic               clk,
  input  logic signed [19:0] sum,
  input  logic signed [16:0] addend,
  input  logic        [3:0]  shift,
  input  logic signed [11:0] bias,
  input  logic               signed_output,
  output logic signed [11:0] result
);

  logic signed [19:0] accumulator;
  logic        [3:0]  accumulator_shift;
  logic signed [11:0] accumulator_bias;
  logic               accumulator_signed;
  logic signed [19:0] shifted;
  logic signed [11:0] shifted_bias;
  logic               shifted_signed;
  logic signed [20:0] biased;

  // accumulate
  always_ff @(posedge clk) begin
    accumulator        <= sum + 20'(addend);
    accumulator_shift  <= shift;
    accumulator_bias   <= bias;
    accumulator_signed <= signed_output;
  end

  // arithmetic shift
  always_ff @(posedge clk) begin
    shifted        <= accumulator >>> accumulator_shift;
    shifted_bias   <= accumulator_bias;
    shifted_signed <= accumulator_signed;
  end

  // bias and clamp
  assign biased = 21'(shifted) + 21'(shifted_bias);

  always_comb begin
    if (shifted_signed && biased < -21'sd2048) begin
      result = -12'sd2048;
    end else if (shifted_signed && biased > 21'sd2047) begin
      result = 12'sd2047;
    end else if (!shifted_signed && biased < 21'sd0) begin
      result = 12'sd0;
    end else if (!shifted_signed && biased > 21'sd255) begin
      result = 12'sd255;
    end else begin
      result = biased[11:0];
    end
  end

endmodule
