// ============================================================================
// scan_shift_tb.sv   Shift of a known pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit      1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int      PATTERN_BITS = 256;
  localparam int      ERRORS_SHOWN = 10;
  localparam realtime SCAN_HALF    = 5.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [31:0]  cam0_data     = '0;
  logic         cam0_valid    = 1'b0;
  logic         cam0_sol      = 1'b0;
  logic         cam0_eol      = 1'b0;
  wire          cam0_ready;
  logic [31:0]  cam1_data     = '0;
  logic         cam1_valid    = 1'b0;
  logic         cam1_sol      = 1'b0;
  logic         cam1_eol      = 1'b0;
  wire          cam1_ready;
  logic [31:0]  cam2_data     = '0;
  logic         cam2_valid    = 1'b0;
  logic         cam2_sol      = 1'b0;
  logic         cam2_eol      = 1'b0;
  wire          cam2_ready;
  logic [31:0]  cam3_data     = '0;
  logic         cam3_valid    = 1'b0;
  logic         cam3_sol      = 1'b0;
  logic         cam3_eol      = 1'b0;
  wire          cam3_ready;
  logic         px_clk        = 1'b0;
  logic         px_rst_n      = 1'b1;
  wire  [127:0] desc_tdata;
  wire          desc_tvalid;
  wire          desc_tlast;
  logic         desc_tready   = 1'b0;
  logic         fab_clk       = 1'b0;
  logic         fab_rst_n     = 1'b1;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b1;
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         scan_clk      = 1'b0;
  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  alnasl_dse dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  int          longest;
  int          shifts;
  int          wrong [CHAINS];
  int          compared [CHAINS];
  int          total_wrong;
  logic [15:0] sent [];
  logic [31:0] random_state = 32'h1;

  function automatic logic [15:0] next_pattern();
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    end
    return random_state[15:0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest     = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      wrong[chain]    = 0;
      compared[chain] = 0;
    end
    shifts = longest + PATTERN_BITS;
    sent   = new[shifts];

    // One edge a shift, with scan_in changed in the low phase
    for (int shift = 0; shift < shifts; shift++) begin
      sent[shift] = next_pattern();
      scan_in     = sent[shift];
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF - 1.0);

      // After edge n the last flop holds the bit sent before edge n - length + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   first;
        logic expected;
        first = shift - CHAIN_LENGTH[chain] + 1;
        if (first < 0) begin
          continue;
        end
        expected = sent[first][chain] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < ERRORS_SHOWN) begin
            $display("scan_shift: chain %0d shift %0d expected %b, got %b", chain, shift, expected, scan_out[chain]);
          end
          wrong[chain]++;
        end
      end
      #(1.0);
      scan_clk = 1'b0;
    end

    // Summary
    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  %4d flops  inverts %0d  %4d bits compared  %4d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], wrong[chain]);
      total_wrong += wrong[chain];
    end
    if (total_wrong == 0) begin
      $display("scan_shift: PASS %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("scan_shift: FAIL %0d bits wrong", total_wrong);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
