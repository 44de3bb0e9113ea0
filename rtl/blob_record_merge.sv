// ============================================================================
// blob_record_merge.sv   Two-stage merge of two blob records
// ============================================================================

module blob_record_merge (
  input  logic         clk,
  input  logic [15:0]  line,
  input  logic [100:0] record_a,
  input  logic [100:0] record_b,
  output logic [100:0] merged_record
);

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  logic        [12:0] a_x_min;
  logic        [12:0] a_x_max;
  logic        [15:0] a_y_min;
  logic        [15:0] a_y_max;
  logic        [23:0] a_area;
  logic signed [12:0] a_peak;
  logic        [12:0] b_x_min;
  logic        [12:0] b_x_max;
  logic        [15:0] b_y_min;
  logic        [15:0] b_y_max;
  logic        [23:0] b_area;
  logic signed [12:0] b_peak;

  assign a_x_min = record_a[12:0];
  assign a_x_max = record_a[28:16];
  assign a_y_min = record_a[47:32];
  assign a_y_max = record_a[63:48];
  assign a_area  = record_a[87:64];
  assign a_peak  = record_a[100:88];

  assign b_x_min = record_b[12:0];
  assign b_x_max = record_b[28:16];
  assign b_y_min = record_b[47:32];
  assign b_y_max = record_b[63:48];
  assign b_area  = record_b[87:64];
  assign b_peak  = record_b[100:88];

  // --------------------------------------------------------------------------
  // Stage 1: compares, distances and area sum
  // --------------------------------------------------------------------------

  logic        a_x_min_lower;
  logic        a_x_max_higher;
  logic        a_peak_higher;
  logic [24:0] area_sum;
  logic [15:0] a_end_distance;
  logic [15:0] b_end_distance;
  logic [15:0] a_start_distance;
  logic [15:0] b_start_distance;

  always_ff @(posedge clk) begin
    a_x_min_lower    <= a_x_min <= b_x_min;
    a_x_max_higher   <= a_x_max >= b_x_max;
    a_peak_higher    <= a_peak >= b_peak;
    area_sum         <= {1'b0, a_area} + {1'b0, b_area};
    a_end_distance   <= line - a_y_max;
    b_end_distance   <= line - b_y_max;
    a_start_distance <= line - a_y_min;
    b_start_distance <= line - b_y_min;
  end

  // --------------------------------------------------------------------------
  // Stage 2: field selection
  // --------------------------------------------------------------------------

  // The records are not registered here, so the caller holds both operands
  // for the two cycles of a merge.

  logic [12:0]  x_min;
  logic [12:0]  x_max;
  logic [15:0]  y_min;
  logic [15:0]  y_max;
  logic [23:0]  area;
  logic [12:0]  peak;
  logic [100:0] combined;

  assign x_min = a_x_min_lower ? a_x_min : b_x_min;
  assign x_max = a_x_max_higher ? a_x_max : b_x_max;
  assign y_min = (a_start_distance >= b_start_distance) ? a_y_min : b_y_min;
  assign y_max = (a_end_distance <= b_end_distance) ? a_y_max : b_y_max;
  assign area  = area_sum[24] ? {24{1'b1}} : area_sum[23:0];
  assign peak  = a_peak_higher ? a_peak : b_peak;

  assign combined = {peak, area, y_max, y_min, 3'b000, x_max, 3'b000, x_min};

  // empty records
  always_comb begin
    if (a_area == 24'd0) begin
      merged_record = record_b;
    end else if (b_area == 24'd0) begin
      merged_record = record_a;
    end else begin
      merged_record = combined;
    end
  end

endmodule
