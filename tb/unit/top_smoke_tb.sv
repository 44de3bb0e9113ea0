// ============================================================================
// top_smoke_tb.sv   Smoke test of the assembled block through the ring
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  logic         core_clk = 1'b0;
  logic         px_clk   = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic         px_rst_n;
  logic         fab_rst_n;
  logic         ring_rst_n;

  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tlast;
  logic [3:0]   cam_ready;
  logic [15:0]  scan_out;

  int passed = 0;
  int failed = 0;

  always #0.5   core_clk = ~core_clk;
  always #4     px_clk   = ~px_clk;
  always #0.625 fab_clk  = ~fab_clk;
  always #5     ring_clk = ~ring_clk;

  alnasl_dse dut (
    .cam0_data      (32'd0),
    .cam0_valid     (1'b0),
    .cam0_sol       (1'b0),
    .cam0_eol       (1'b0),
    .cam0_ready     (cam_ready[0]),
    .cam1_data      (32'd0),
    .cam1_valid     (1'b0),
    .cam1_sol       (1'b0),
    .cam1_eol       (1'b0),
    .cam1_ready     (cam_ready[1]),
    .cam2_data      (32'd0),
    .cam2_valid     (1'b0),
    .cam2_sol       (1'b0),
    .cam2_eol       (1'b0),
    .cam2_ready     (cam_ready[2]),
    .cam3_data      (32'd0),
    .cam3_valid     (1'b0),
    .cam3_sol       (1'b0),
    .cam3_eol       (1'b0),
    .cam3_ready     (cam_ready[3]),
    .px_clk         (px_clk),
    .px_rst_n       (px_rst_n),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tlast     (desc_tlast),
    .desc_tready    (1'b1),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  logic [7:0] out_bytes [$];
  logic [5:0] tag = 6'd0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("top_smoke_tb: %s", what);
    end
  endtask

  // Returns 0 for an ok response, 1 for an error and 2 for none.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output int outcome, output logic [31:0] value);
    logic [7:0] packet [8];
    int         waited;
    packet = '{8'h01, {tag, 1'b0, write}, address[7:0], address[15:8],
               data[7:0], data[15:8], data[23:16], data[31:24]};
    out_bytes.delete();
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    waited = 0;
    while (out_bytes.size() < 8 && waited < 500) begin
      @(negedge ring_clk);
      waited++;
    end
    outcome = 2;
    value   = 32'd0;
    if (out_bytes.size() >= 8) begin
      check(out_bytes[0] == 8'h01 && out_bytes[1][7:2] == tag && out_bytes[2] == address[7:0]
            && out_bytes[3] == address[15:8] && out_bytes[1][1], $sformatf("response to %04x well formed", address));
      outcome = int'(out_bytes[1][0]);
      value   = {out_bytes[7], out_bytes[6], out_bytes[5], out_bytes[4]};
    end
    tag = tag + 6'd1;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected);
    int          outcome;
    logic [31:0] value;
    access(1'b1, address, data, outcome, value);
    check(outcome == expected, $sformatf("write to %04x outcome %0d, expected %0d", address, outcome, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    int          outcome;
    logic [31:0] value;
    access(1'b0, address, 32'd0, outcome, value);
    check(outcome == 0 && (value & mask) == (expected & mask),
          $sformatf("read of %04x gave %08x outcome %0d, expected %08x", address, value, outcome, expected));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int          outcome;
    logic [31:0] value;

    core_rst_n = 1'b0;
    px_rst_n   = 1'b0;
    fab_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    px_rst_n   = 1'b1;
    fab_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    #200;

    check(scan_out == 16'd0, "scan outputs low");
    check(!desc_tvalid, "no descriptor after reset");

    // registers
    read_expect(16'h0000, 32'h44534531, 32'hFFFFFFFF);
    read_expect(16'hFFFC, 32'h0, 32'h100);
    read_expect(16'h0010, 32'd64, 32'hFFFFFFFF);
    read_expect(16'h0028, 32'd8000, 32'hFFFFFFFF);
    write_expect(16'h001C, 32'h00000123, 0);
    read_expect(16'h001C, 32'h00000123, 32'hFFFFFFFF);
    write_expect(16'h0020, 32'h3, 0);
    read_expect(16'h0020, 32'h3, 32'hFFFFFFFF);
    access(1'b0, 16'h0050, 32'd0, outcome, value);
    check(outcome == 1, "address outside the map refused");

    // tables while the pipeline is disabled
    write_expect(16'h4000 + 16'h1000 + 16'h0030, 32'h80008001, 0);
    write_expect(16'h4000 + 16'h1000 + 16'h0034, 32'h80028003, 0);
    write_expect(16'h4000 + 16'h1000 + 16'h0038, 32'h80048005, 0);
    write_expect(16'h4000 + 16'h1000 + 16'h003C, 32'h80068007, 0);
    read_expect(16'h4000 + 16'h1000 + 16'h0034, 32'h80028003, 32'hFFFFFFFF);
    read_expect(16'h4000 + 16'h1000 + 16'h003C, 32'h80068007, 32'hFFFFFFFF);
    read_expect(16'h4000 + 16'h1000 + 16'h0030, 32'h80008001, 32'hFFFFFFFF);
    for (int lane = 0; lane < 8; lane++) begin
      write_expect(16'h8000 + 16'd32 * 16'd5 + 16'(4 * lane), 32'h11111111 * (lane + 1), 0);
    end
    for (int lane = 0; lane < 8; lane++) begin
      read_expect(16'h8000 + 16'd32 * 16'd5 + 16'(4 * lane), 32'h11111111 * (lane + 1), 32'hFFFFFFFF);
    end

    // refused table write while enabled
    write_expect(16'h0004, 32'h1, 0);
    write_expect(16'h4000 + 16'h0030, 32'h1, 1);
    read_expect(16'h000C, 32'h4, 32'h4);
    write_expect(16'h0004, 32'h0, 0);
    write_expect(16'h000C, 32'h4, 0);
    read_expect(16'h000C, 32'h0, 32'h4);
    read_expect(16'h4000 + 16'h1000 + 16'h0030, 32'h80008001, 32'hFFFFFFFF);

    // gates close when idle
    #2000;
    read_expect(16'h000C, 32'h0, 32'h70);

    // ring access during a core reset
    core_rst_n = 1'b0;
    #100;
    access(1'b0, 16'h0000, 32'd0, outcome, value);
    check(outcome == 1 && value == 32'd0, "error response while the core is in reset");
    read_expect(16'hFFFC, 32'h100, 32'h100);
    core_rst_n = 1'b1;
    #200;
    read_expect(16'hFFFC, 32'h0, 32'h100);
    read_expect(16'h001C, 32'h0, 32'hFFFFFFFF);
    read_expect(16'h0000, 32'h44534531, 32'hFFFFFFFF);
    read_expect(16'h4000 + 16'h1000 + 16'h003C, 32'h80068007, 32'hFFFFFFFF);

    $display("top_smoke_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500us;
    $error("top_smoke_tb: watchdog");
    $finish;
  end

endmodule
