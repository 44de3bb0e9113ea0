// ============================================================================
// ring_tb.sv   Unit test of the register ring node
// ============================================================================

`timescale 1ns / 1ps

module ring_tb;

  logic        clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst;
  logic        crossing_rst;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_data;

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  always #5   clk      = ~clk;
  always #0.8 core_clk = ~core_clk;

  ring_node dut (
    .clk                (clk),
    .rst                (rst),
    .crossing_rst       (crossing_rst),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  // --------------------------------------------------------------------------
  // Core half model
  // --------------------------------------------------------------------------

  logic [1:0]  request_sync;
  logic        core_busy;
  int          countdown;
  int          core_accesses = 0;
  int          core_latency  = 20;
  logic        core_error    = 1'b0;
  logic [15:0] last_address;
  logic        last_write;
  logic [31:0] last_data;

  always @(posedge core_clk) begin
    request_sync <= {request_sync[0], request_toggle};
    if (crossing_rst) begin
      acknowledge_toggle <= 1'b0;
      core_busy          <= 1'b0;
    end else if (!core_busy && request_sync[1] != acknowledge_toggle) begin
      last_address   <= request_address;
      last_write     <= request_write;
      last_data      <= request_data;
      response_error <= core_error;
      response_data  <= {16'hA5C3, request_address};
      core_accesses  <= core_accesses + 1;
      countdown      <= core_latency;
      core_busy      <= 1'b1;
    end else if (core_busy) begin
      if (countdown == 0) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        core_busy          <= 1'b0;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  logic [7:0] out_bytes  [$];
  int         out_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
      out_cycles.push_back(cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("ring_tb: %s", what);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  // Drives one packet, leaving a gap after byte gap_after when it is 0 to 6.
  task automatic send(input logic [7:0] packet [8], input int gap_after, output int start_cycle);
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      if (index == 0) begin
        start_cycle = cycle;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
      if (index == gap_after) begin
        @(negedge clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
      end
    end
    @(negedge clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  function automatic void make(output logic [7:0] packet [8], input logic [7:0] node,
                               input logic [1:0] kind, input logic [5:0] tag,
                               input logic [15:0] address, input logic [31:0] data);
    packet[0] = node;
    packet[1] = {tag, kind};
    packet[2] = address[7:0];
    packet[3] = address[15:8];
    packet[4] = data[7:0];
    packet[5] = data[15:8];
    packet[6] = data[23:16];
    packet[7] = data[31:24];
  endfunction

  // Waits for a full packet on ring_out and checks it against the expected one.
  task automatic expect_packet(input logic [7:0] packet [8], input int first_cycle, input string what);
    int waited = 0;
    while (out_bytes.size() < 8 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(out_bytes.size() == 8, {what, ": eight bytes out"});
    if (out_bytes.size() >= 8) begin
      for (int index = 0; index < 8; index++) begin
        check(out_bytes[index] == packet[index],
              $sformatf("%s: byte %0d is %02x, expected %02x", what, index, out_bytes[index], packet[index]));
        check(out_cycles[index] == out_cycles[0] + index, $sformatf("%s: byte %0d not consecutive", what, index));
      end
      if (first_cycle >= 0) begin
        check(out_cycles[0] == first_cycle, $sformatf("%s: first byte at cycle %0d, expected %0d",
                                                      what, out_cycles[0], first_cycle));
      end
    end
    out_bytes.delete();
    out_cycles.delete();
  endtask

  task automatic expect_nothing(input int cycles, input string what);
    idle(cycles);
    check(out_bytes.size() == 0, {what, ": nothing on ring_out"});
    out_bytes.delete();
    out_cycles.delete();
  endtask

  // The bytes after a gap arrive as a packet of their own, so they are passed
  // on unless they carry this node's address. No answer may follow.
  task automatic expect_fragment(input int cycles, input int count, input logic [5:0] tag, input string what);
    idle(cycles);
    check(out_bytes.size() == count, $sformatf("%s: %0d bytes passed, expected %0d", what, out_bytes.size(), count));
    for (int index = 0; index + 1 < out_bytes.size(); index++) begin
      check(!(out_bytes[index] == 8'h01 && out_bytes[index + 1][7:2] == tag), {what, ": no answer"});
    end
    out_bytes.delete();
    out_cycles.delete();
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [7:0] packet [8];
    logic [7:0] answer [8];
    int start;
    make(packet, 8'h01, 2'd0, 6'h2A, 16'hFFFC, 32'h0);
    send(packet, -1, start);
    for (int waited = 0; waited < 40 && out_bytes.size() < 8; waited++) begin
      @(negedge clk);
    end
    value = {out_bytes[7], out_bytes[6], out_bytes[5], out_bytes[4]};
    make(answer, 8'h01, 2'd2, 6'h2A, 16'hFFFC, value);
    expect_packet(answer, -1, "status read");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [7:0]  packet [8];
    logic [7:0]  answer [8];
    logic [31:0] status;
    int          start;
    int          accesses;

    rst           = 1'b1;
    crossing_rst  = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    crossing_rst = 1'b0;
    idle(4);

    // pass-through of other nodes and of responses
    make(packet, 8'h05, 2'd1, 6'h11, 16'h0010, 32'hCAFE0123);
    send(packet, -1, start);
    expect_packet(packet, start + 1, "request to another node");

    make(packet, 8'h07, 2'd2, 6'h12, 16'h0020, 32'h01020304);
    send(packet, -1, start);
    expect_packet(packet, start + 1, "response of another node");

    make(packet, 8'h01, 2'd3, 6'h13, 16'h0030, 32'h0);
    send(packet, -1, start);
    expect_packet(packet, start + 2, "response carrying this node's address");

    make(packet, 8'h09, 2'd0, 6'h14, 16'h0040, 32'h0);
    send(packet, 3, start);
    idle(4);
    check(out_bytes.size() == 8, "gapped packet of another node passed as it came");
    out_bytes.delete();
    out_cycles.delete();

    // read and write requests
    accesses = core_accesses;
    make(packet, 8'h01, 2'd0, 6'h21, 16'h0010, 32'hFFFFFFFF);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h21, 16'h0010, 32'hA5C30010);
    expect_packet(answer, -1, "read request answered");
    check(core_accesses == accesses + 1, "read request crossed once");
    check(last_address == 16'h0010 && !last_write, "read request address and kind");

    make(packet, 8'h01, 2'd1, 6'h22, 16'h0024, 32'h00001234);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h22, 16'h0024, 32'h00001234);
    expect_packet(answer, -1, "write request answered");
    check(last_address == 16'h0024 && last_write && last_data == 32'h00001234, "write request fields");

    core_error = 1'b1;
    make(packet, 8'h01, 2'd1, 6'h23, 16'h0100, 32'h55555555);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd3, 6'h23, 16'h0100, 32'h0);
    expect_packet(answer, -1, "refused write answered with an error");
    core_error = 1'b0;

    // gaps and packets arriving while busy
    read_status(status);
    check(status == 32'd0, "no discards after reset");

    make(packet, 8'h01, 2'd1, 6'h24, 16'h0004, 32'h1);
    accesses = core_accesses;
    send(packet, 4, start);
    expect_fragment(30, 3, 6'h24, "request with a gap");
    check(core_accesses == accesses, "request with a gap not issued");

    make(packet, 8'h01, 2'd0, 6'h25, 16'h0004, 32'h1);
    send(packet, 0, start);
    expect_fragment(30, 7, 6'h25, "request cut after its first byte");

    read_status(status);
    check(status == 32'd2, $sformatf("two gapped packets counted, status %08x", status));

    core_latency = 60;
    make(packet, 8'h01, 2'd0, 6'h26, 16'h0008, 32'h0);
    send(packet, -1, start);
    make(packet, 8'h05, 2'd0, 6'h27, 16'h0008, 32'h0);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h26, 16'h0008, 32'hA5C30008);
    expect_packet(answer, -1, "answer of the first request");
    core_latency = 20;
    read_status(status);
    check(status == 32'd3, $sformatf("packet while busy counted, status %08x", status));

    // clear by CLEAR_COUNTERS
    make(packet, 8'h01, 2'd1, 6'h28, 16'h0008, 32'h2);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h28, 16'h0008, 32'h2);
    expect_packet(answer, -1, "CLEAR_COUNTERS write");
    read_status(status);
    check(status == 32'd0, $sformatf("count cleared, status %08x", status));

    // core half in reset
    crossing_rst = 1'b1;
    idle(4);
    accesses = core_accesses;
    make(packet, 8'h01, 2'd0, 6'h31, 16'h0000, 32'h0);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd3, 6'h31, 16'h0000, 32'h0);
    expect_packet(answer, start + 10, "error at once while the core is in reset");
    check(core_accesses == accesses, "no request crosses during a core reset");
    check(request_toggle == 1'b0, "request toggle held in reset");
    read_status(status);
    check(status == 32'h100, $sformatf("core-in-reset bit, status %08x", status));

    crossing_rst = 1'b0;
    idle(4);
    make(packet, 8'h01, 2'd0, 6'h32, 16'h0000, 32'h0);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h32, 16'h0000, 32'hA5C30000);
    expect_packet(answer, -1, "access after the core reset");

    // core reset while an access waits
    core_latency = 200;
    make(packet, 8'h01, 2'd0, 6'h33, 16'h0004, 32'h0);
    send(packet, -1, start);
    idle(2);
    crossing_rst = 1'b1;
    make(answer, 8'h01, 2'd3, 6'h33, 16'h0004, 32'h0);
    expect_packet(answer, -1, "error when the core resets during an access");
    idle(30);
    crossing_rst = 1'b0;
    core_latency = 20;
    idle(4);

    // core reset alone after an answered write, with no access during it.
    // Each crossing resets on both sides when either side's reset is asserted
    // (specification, section 11), and an ok response means that the access
    // was made exactly once (interface specification, section 4.2), so the
    // write is not made again after the release. The writes go on until the
    // request toggle stands at 1, where keeping it would repeat the last one.
    for (int write = 0; write < 2 && (write == 0 || request_toggle == 1'b0); write++) begin
      make(packet, 8'h01, 2'd1, 6'(6'h36 + write), 16'h0014, 32'h00000042 + write);
      send(packet, -1, start);
      make(answer, 8'h01, 2'd2, 6'(6'h36 + write), 16'h0014, 32'h00000042 + write);
      expect_packet(answer, -1, "write before a core reset alone");
    end
    check(request_toggle == 1'b1, "request toggle at 1 before the core reset alone");
    accesses = core_accesses;
    crossing_rst = 1'b1;
    idle(8);
    check(request_toggle == 1'b0, "request toggle cleared by a core reset alone");
    crossing_rst = 1'b0;
    idle(40);
    check(core_accesses == accesses, $sformatf("no access made again after a core reset alone, %0d made",
                                               core_accesses - accesses));
    make(packet, 8'h01, 2'd0, 6'h38, 16'h0014, 32'h0);
    send(packet, -1, start);
    make(answer, 8'h01, 2'd2, 6'h38, 16'h0014, 32'hA5C30014);
    expect_packet(answer, -1, "read after the core reset alone");
    check(core_accesses == accesses + 1, "read after the core reset alone crossed once");

    // ring reset drops a request being received
    make(packet, 8'h01, 2'd0, 6'h34, 16'h0004, 32'h0);
    fork
      send(packet, -1, start);
      begin
        repeat (4) @(negedge clk);
        rst = 1'b1;
        crossing_rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        crossing_rst = 1'b0;
      end
    join
    // The node frames packets only after an idle cycle, so no fragment of the
    // interrupted request leaves it.
    expect_fragment(30, 0, 6'h34, "request lost in a ring reset");
    check(ring_out_valid == 1'b0, "ring_out_valid low after the ring reset");

    make(packet, 8'h03, 2'd0, 6'h35, 16'h0004, 32'h0);
    send(packet, -1, start);
    expect_packet(packet, start + 1, "pass-through after the ring reset");

    $display("ring_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $error("ring_tb: watchdog");
    $finish;
  end

endmodule
