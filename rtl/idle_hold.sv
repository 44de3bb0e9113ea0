// ============================================================================
// idle_hold.sv   Gate enable held through 16 idle cycles
// ============================================================================

module idle_hold (
  input  logic clk,
  input  logic rst,
  input  logic wake,
  output logic enable
);

  logic [3:0] idle_count;

  // The gate stays open for the whole reset and for the 16 idle cycles
  // that follow the last wake request.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 4'd0;
      enable     <= 1'b1;
    end else if (wake) begin
      idle_count <= 4'd0;
      enable     <= 1'b1;
    end else if (idle_count == 4'd15) begin
      enable     <= 1'b0;
    end else begin
      idle_count <= idle_count + 4'd1;
    end
  end

endmodule
