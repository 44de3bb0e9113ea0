// ============================================================================
// top_smoke_tb.sv   Smoke test of the assembled block through the ring
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  parameter int MAC_COLUMNS = 40;

  localparam int    SLOT_CYCLES  = (152 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int    LINE_WORDS   = 2048;
  localparam int    CAMERA_BEATS = 512;
  localparam int    MAX_LINES    = 16;
  localparam int    MAX_SETUP    = 8192;
  localparam int    MAX_BEATS    = 1024;
  localparam int    MAX_EVENTS   = 256;
  localparam int    MAX_WAITS    = 64;
  localparam int    MAX_FINALS   = 64;
  localparam string CASES [2]    = '{"short", "recipe"};

  logic         core_clk = 1'b0;
  logic         px_clk   = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic         px_rst_n;
  logic         fab_rst_n;
  logic         ring_rst_n;

  logic [31:0]  cam_data  [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  logic         cam_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         cam_sol   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         cam_eol   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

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

  alnasl_dse #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) dut (
    .cam0_data      (cam_data[0]),
    .cam0_valid     (cam_valid[0]),
    .cam0_sol       (cam_sol[0]),
    .cam0_eol       (cam_eol[0]),
    .cam0_ready     (cam_ready[0]),
    .cam1_data      (cam_data[1]),
    .cam1_valid     (cam_valid[1]),
    .cam1_sol       (cam_sol[1]),
    .cam1_eol       (cam_eol[1]),
    .cam1_ready     (cam_ready[1]),
    .cam2_data      (cam_data[2]),
    .cam2_valid     (cam_valid[2]),
    .cam2_sol       (cam_sol[2]),
    .cam2_eol       (cam_eol[2]),
    .cam2_ready     (cam_ready[2]),
    .cam3_data      (cam_data[3]),
    .cam3_valid     (cam_valid[3]),
    .cam3_sol       (cam_sol[3]),
    .cam3_eol       (cam_eol[3]),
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
  // Case files
  // --------------------------------------------------------------------------

  logic [32:0]  line_words   [MAX_LINES * LINE_WORDS];
  logic [131:0] expect_words [MAX_BEATS];
  logic [47:0]  setup_words  [MAX_SETUP];
  logic [63:0]  event_words  [MAX_EVENTS];
  logic [31:0]  wait_words   [MAX_WAITS];
  logic [47:0]  final_words  [MAX_FINALS];
  int           line_total;
  int           expect_total;
  int           setup_total;
  int           event_total;
  int           wait_total;
  int           final_total;

  // Entries past the end of a file keep the all-ones fill.
  task automatic load_case(input string folder);
    for (int i = 0; i < MAX_LINES * LINE_WORDS; i++) line_words[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)  expect_words[i] = '1;
    for (int i = 0; i < MAX_SETUP; i++)  setup_words[i]  = '1;
    for (int i = 0; i < MAX_EVENTS; i++) event_words[i]  = '1;
    for (int i = 0; i < MAX_WAITS; i++)  wait_words[i]   = '1;
    for (int i = 0; i < MAX_FINALS; i++) final_words[i]  = '1;
    $readmemh({folder, "/lines.hex"}, line_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/setup.hex"}, setup_words);
    $readmemh({folder, "/events.hex"}, event_words);
    $readmemh({folder, "/wait.hex"}, wait_words);
    $readmemh({folder, "/final.hex"}, final_words);
    line_total   = 0;
    expect_total = 0;
    setup_total  = 0;
    event_total  = 0;
    wait_total   = 0;
    final_total  = 0;
    while (line_total < MAX_LINES * LINE_WORDS && line_words[line_total] !== '1) line_total++;
    while (expect_total < MAX_BEATS && expect_words[expect_total] !== '1) expect_total++;
    while (setup_total < MAX_SETUP && setup_words[setup_total] !== '1) setup_total++;
    while (event_total < MAX_EVENTS && event_words[event_total] !== '1) event_total++;
    while (wait_total < MAX_WAITS && wait_words[wait_total] !== '1) wait_total++;
    while (final_total < MAX_FINALS && final_words[final_total] !== '1) final_total++;
    check(line_total > 0 && line_total % LINE_WORDS == 0 && setup_total > 0 && final_total > 0,
          $sformatf("case in %s: %0d line words, %0d setup writes, %0d final reads", folder, line_total,
                    setup_total, final_total));
    line_total = line_total / LINE_WORDS;
  endtask

  // --------------------------------------------------------------------------
  // Cameras and descriptor port
  // --------------------------------------------------------------------------

  // Beats are driven between rising edges, and camN_ready comes from a flop,
  // so its value here is the one that the next rising edge sees.
  realtime line_start_times [MAX_LINES];

  task automatic send_camera_line(input int camera, input int line);
    int beat;
    beat = 0;
    while (beat < CAMERA_BEATS) begin
      @(negedge px_clk);
      cam_valid[camera] = 1'b1;
      cam_data[camera]  = line_words[line * LINE_WORDS + camera * CAMERA_BEATS + beat][31:0];
      cam_sol[camera]   = beat == 0;
      cam_eol[camera]   = beat == CAMERA_BEATS - 1;
      if (cam_ready[camera] === 1'b1) begin
        if (camera == 0 && beat == 0) begin
          line_start_times[line] = $realtime;
        end
        beat++;
      end
    end
    @(negedge px_clk);
    cam_valid[camera] = 1'b0;
    cam_sol[camera]   = 1'b0;
    cam_eol[camera]   = 1'b0;
  endtask

  int      beat_index = 0;
  realtime last_beat_time = 0.0;

  always @(posedge fab_clk) begin
    if (fab_rst_n && desc_tvalid) begin
      last_beat_time = $realtime;
      if (beat_index >= expect_total) begin
        check(1'b0, $sformatf("descriptor beat %0d beyond the %0d expected", beat_index, expect_total));
      end else begin
        check({desc_tlast, desc_tdata} === expect_words[beat_index][128:0],
              $sformatf("descriptor beat %0d: tlast %0d data %h, expected tlast %0d data %h", beat_index,
                        desc_tlast, desc_tdata, expect_words[beat_index][128], expect_words[beat_index][127:0]));
      end
      beat_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Case replay
  // --------------------------------------------------------------------------

  task automatic reset_block();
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
  endtask

  function automatic bit line_has_events(input int line);
    for (int i = 0; i < event_total; i++) begin
      if (event_words[i][63:48] == line[15:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_line_count(input int line);
    int          outcome;
    logic [31:0] value;
    int          count;
    int          polls;
    count = -1;
    for (int i = 0; i < wait_total; i++) begin
      if (wait_words[i][31:16] == line[15:0]) begin
        count = int'(wait_words[i][15:0]);
      end
    end
    check(count >= 0, $sformatf("line %0d has events but no LINE_COUNT to wait for", line));
    polls = 0;
    do begin
      repeat (20) @(negedge ring_clk);
      access(1'b0, 16'h002C, 32'd0, outcome, value);
      polls++;
    end while (!(outcome == 0 && value[15:0] == count[15:0]) && polls < 2000);
    check(polls < 2000, $sformatf("LINE_COUNT did not reach %0d before line %0d", count, line));
  endtask

  // Event writes that the block refuses are left to the final reads, as the
  // model's case files expect.
  task automatic replay_case(input string name);
    string       folder;
    int          outcome;
    logic [31:0] value;
    int          polls;
    int          period;
    int          failed_before;
    failed_before = failed;
    if (!$value$plusargs("cases=%s", folder)) begin
      check(1'b0, "no +cases folder given");
      return;
    end
    load_case({folder, "/", name});
    reset_block();
    beat_index = 0;

    // setup
    for (int i = 0; i < setup_total; i++) begin
      write_expect(setup_words[i][47:32], setup_words[i][31:0], 0);
    end

    // lines
    for (int line = 0; line < line_total; line++) begin
      if (line_has_events(line)) begin
        wait_line_count(line);
        for (int i = 0; i < event_total; i++) begin
          if (event_words[i][63:48] == line[15:0]) begin
            access(1'b1, event_words[i][47:32], event_words[i][31:0], outcome, value);
            check(outcome != 2, $sformatf("event write to %04x before line %0d answered", event_words[i][47:32], line));
          end
        end
      end
      fork
        send_camera_line(0, line);
        send_camera_line(1, line);
        send_camera_line(2, line);
        send_camera_line(3, line);
      join
    end

    // flush and drain
    write_expect(16'h0008, 32'h1, 0);
    polls = 0;
    do begin
      repeat (20) @(negedge ring_clk);
      access(1'b0, 16'h000C, 32'd0, outcome, value);
      polls++;
    end while (!(outcome == 0 && !value[0]) && polls < 2000);
    check(polls < 2000, "STATUS.FLUSH_BUSY cleared after the flush");
    do #2000; while ($realtime - last_beat_time < 2000.0);

    // finals
    check(beat_index == expect_total, $sformatf("case %s: %0d descriptor beats, expected %0d", name, beat_index,
                                                expect_total));
    for (int i = 0; i < final_total; i++) begin
      read_expect(final_words[i][47:32], final_words[i][31:0], 32'hFFFFFFFF);
    end
    $display("top_smoke_tb: case %s, %0d lines, %0d descriptor beats, %0d checks failed", name, line_total,
             beat_index, failed - failed_before);
    for (int line = 1; line < line_total; line++) begin
      $display("top_smoke_tb: case %s, line %0d started %0d core cycles after line %0d", name, line,
               int'(line_start_times[line] - line_start_times[line - 1]), line - 1);
    end

    // The encoder paces the cameras once the line after the first is in.
    if (line_total >= 3) begin
      period = int'(line_start_times[2] - line_start_times[1]);
      check(period > 7920 * SLOT_CYCLES && period < 8080 * SLOT_CYCLES,
            $sformatf("case %s: line period %0d core cycles, expected %0d", name, period, 8000 * SLOT_CYCLES));
    end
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

    // lines of the model's cases
    for (int index = 0; index < $size(CASES); index++) begin
      replay_case(CASES[index]);
    end

    $display("top_smoke_tb: MAC_COLUMNS %0d, %0d passed, %0d failed", MAC_COLUMNS, passed, failed);
    if (failed == 0) begin
      $display("top_smoke: PASS MAC_COLUMNS %0d, %0d cases as the model", MAC_COLUMNS, $size(CASES));
    end else begin
      $display("top_smoke: FAIL MAC_COLUMNS %0d, %0d checks failed", MAC_COLUMNS, failed);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("top_smoke_tb: watchdog");
    $display("top_smoke: FAIL MAC_COLUMNS %0d, watchdog", MAC_COLUMNS);
    $finish;
  end

endmodule
