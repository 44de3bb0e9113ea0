// ============================================================================
// free_label_encoder.sv   Lowest free label from the label bitmap
// ============================================================================

module free_label_encoder (
  input  logic         clk,
  input  logic [255:0] used,
  output logic         free_valid,
  output logic [7:0]   free_label
);

  function automatic logic [3:0] lowest_clear(input logic [15:0] bits);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        position = i[3:0];
      end
    end
    return position;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: sixteen groups of sixteen labels
  // --------------------------------------------------------------------------

  logic [15:0] group_free;
  logic [3:0]  group_position [16];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_free[group]     <= !(&used[16 * group +: 16]);
      group_position[group] <= lowest_clear(used[16 * group +: 16]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: lowest group with a free label
  // --------------------------------------------------------------------------

  logic [3:0] first_group;

  assign first_group = lowest_clear(~group_free);

  always_ff @(posedge clk) begin
    free_valid <= |group_free;
    free_label <= {first_group, group_position[first_group]};
  end

endmodule
