// ============================================================================
// reset_x_tb.sv   Four-state check of the control outputs after reset
// ============================================================================

module reset_x_tb;

  timeunit      1ns;
  timeprecision 1ps;

  localparam realtime RESET_NS     = 50.0;
  localparam realtime SPACING_NS   = 1000.0;
  localparam int      ERRORS_SHOWN = 20;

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
  logic         px_rst_n      = 1'b0;
  wire  [127:0] desc_tdata;
  wire          desc_tvalid;
  wire          desc_tlast;
  logic         desc_tready   = 1'b1;
  logic         fab_clk       = 1'b0;
  logic         fab_rst_n     = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  alnasl_dse dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    fork
      forever #(0.5)   core_clk = ~core_clk;
      begin #(0.3);  forever #(4.0)  px_clk   = ~px_clk;   end
      begin #(0.17); forever #(0.625) fab_clk = ~fab_clk;  end
      begin #(0.71); forever #(5.0)  ring_clk = ~ring_clk; end
      begin #(2.9);  forever #(5.0)  scan_clk = ~scan_clk; end
    join
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Each output is judged from the end of the first reset, by which time
  // every reset has reached the slowest domain.
  logic    checking = 1'b0;
  int      unknowns = 0;
  realtime checked_from;

  task automatic judge(input string name, input logic unknown);
    if (checking && unknown) begin
      if (unknowns < ERRORS_SHOWN) begin
        $display("reset_x: %s unknown at %0.3f ns", name, $realtime);
      end
      unknowns++;
    end
  endtask

  always @(cam0_ready or checking)     judge("cam0_ready", $isunknown(cam0_ready));
  always @(cam1_ready or checking)     judge("cam1_ready", $isunknown(cam1_ready));
  always @(cam2_ready or checking)     judge("cam2_ready", $isunknown(cam2_ready));
  always @(cam3_ready or checking)     judge("cam3_ready", $isunknown(cam3_ready));
  always @(desc_tvalid or checking)    judge("desc_tvalid", $isunknown(desc_tvalid));
  always @(desc_tlast or checking)     judge("desc_tlast", $isunknown(desc_tlast));
  always @(ring_out_valid or checking) judge("ring_out_valid", $isunknown(ring_out_valid));
  always @(scan_out or checking)       judge("scan_out", $isunknown(scan_out));
  always @(ring_out_data or ring_out_valid or checking) begin
    judge("ring_out_data", ring_out_valid !== 1'b0 && $isunknown(ring_out_data));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse(input string name, ref logic reset_n);
    #(SPACING_NS);
    $display("reset_x: %s low from %0.3f ns", name, $realtime);
    reset_n = 1'b0;
    #(RESET_NS);
    reset_n = 1'b1;
  endtask

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    px_rst_n   = 1'b1;
    fab_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    checking     = 1'b1;
    checked_from = $realtime;

    // Each reset alone
    pulse("px_rst_n", px_rst_n);
    pulse("core_rst_n", core_rst_n);
    pulse("fab_rst_n", fab_rst_n);
    pulse("ring_rst_n", ring_rst_n);

    // All resets together
    #(SPACING_NS);
    $display("reset_x: every reset low from %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    px_rst_n   = 1'b0;
    fab_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    px_rst_n   = 1'b1;
    fab_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    #(SPACING_NS);

    // Summary
    if (unknowns == 0) begin
      $display("reset_x: PASS no control output unknown from %0.3f to %0.3f ns", checked_from, $realtime);
    end else begin
      $display("reset_x: FAIL %0d unknown values on control outputs", unknowns);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
