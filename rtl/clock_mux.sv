// ============================================================================
// clock_mux.sv   Test clock selection at a clock root
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  logic select_functional;

  assign select_functional = ~select_test;

  // Select is static in every mode, so no glitch-free switch is needed.
  AO22x1_ASAP7_75t_R u_cell (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk)
  );

endmodule
