// ============================================================================
// parent_write_buffer.sv   Pending parent-table writes with lookup bypass
// ============================================================================

module parent_write_buffer #(
  parameter int ENTRIES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  input  logic       push,
  input  logic [7:0] push_label,
  input  logic [7:0] push_parent,

  input  logic       drain,
  output logic [7:0] drain_label,
  output logic [7:0] drain_parent,
  output logic       not_empty,
  output logic       full,

  input  logic [7:0] lookup_label,
  output logic       hit,
  output logic [7:0] hit_parent
);

  logic [ENTRIES-1:0] valid;
  logic [7:0]         label  [ENTRIES];
  logic [7:0]         parent [ENTRIES];

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  // Each label is held at most once, so the drain order is free.

  logic [ENTRIES-1:0] push_slot;
  logic [ENTRIES-1:0] drain_slot;

  always_comb begin
    push_slot  = '0;
    drain_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_slot = '0;
        push_slot[i] = 1'b1;
      end
      if (valid[i]) begin
        drain_slot = '0;
        drain_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_label  = '0;
    drain_parent = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_slot[i]) begin
        drain_label  = label[i];
        drain_parent = parent[i];
      end
    end
  end

  assign not_empty = |valid;
  assign full      = &valid;

  // --------------------------------------------------------------------------
  // Lookup bypass
  // --------------------------------------------------------------------------

  always_comb begin
    hit        = 1'b0;
    hit_parent = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && label[i] == lookup_label) begin
        hit        = 1'b1;
        hit_parent = parent[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && push_slot[i]) begin
          valid[i] <= 1'b1;
        end else if (drain && drain_slot[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && push_slot[i]) begin
        label[i]  <= push_label;
        parent[i] <= push_parent;
      end
    end
  end

endmodule
