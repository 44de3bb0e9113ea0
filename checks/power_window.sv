// ============================================================================
// power_window.sv   Events that bound the power windows of a bench run
// ============================================================================

module power_window;

  timeunit      1ns;
  timeprecision 1ps;

  int lines = 0;

  // Both runs load their tables first and enable the pipeline last.
  initial begin
    wait (alnasl_dse_tb.dut.cfg_enable === 1'b1);
    $display("power_window: pipeline enabled at %0.0f ps", $realtime * 1000.0);
  end

  always @(posedge alnasl_dse_tb.px_clk) begin
    if (alnasl_dse_tb.cam_valid[0] === 1'b1 && alnasl_dse_tb.cam_sol[0] === 1'b1 && alnasl_dse_tb.cam_ready[0] === 1'b1) begin
      $display("power_window: camera line %0d starts at %0.0f ps", lines, $realtime * 1000.0);
      lines++;
    end
  end

endmodule
