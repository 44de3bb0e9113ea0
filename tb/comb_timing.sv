// ============================================================================
// comb_timing.sv   Comb line packet time at four cycles a pixel
// ============================================================================

module comb_timing #(
  // The blobs runs intact_comb_timing and parent_buffer_never_hit of
  // check-bench-faults give 36,959 core cycles on the RTL and 37,152 with
  // the parent write buffer's full flag inverted, which drains each union at
  // once, so that every root of the comb is read from the parent table. The
  // bound lies halfway. The time counts from a camera line start, which the
  // pixel queue places four cycles earlier for each entry that it holds.
  parameter int BOUND_CYCLES = 37055
) (
  input int comb_packet_cycles
);

  timeunit      1ns;
  timeprecision 1ps;

  // Late packet
  initial begin
    wait (comb_packet_cycles != 0);
    if (comb_packet_cycles > BOUND_CYCLES) begin
      alnasl_dse_tb.fail($sformatf("comb timing: the packet of the comb line came %0d core cycles after the last line start, over %0d",
                                   comb_packet_cycles, BOUND_CYCLES));
    end
  end

  // Packet never timed
  final begin
    if (comb_packet_cycles == 0) begin
      $error("comb timing: the run ended before the packet of the comb line was timed");
    end
  end

endmodule

bind alnasl_dse_tb comb_timing u_comb_timing (.comb_packet_cycles(comb_packet_cycles));
