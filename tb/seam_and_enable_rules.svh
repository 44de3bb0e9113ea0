// ============================================================================
// seam_and_enable_rules.svh   Line period by seam setting, ENABLE restarts
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  localparam logic [15:0] REG_SEAM2           = 16'h0018;
  localparam logic [15:0] REG_BLOBS_DISCARDED = 16'h003C;

  task automatic wait_status_zero(input string what);
    logic [31:0] data;
    realtime     limit;
    limit = $realtime + wait_limit;
    forever begin
      expect_read(REG_STATUS, data, what);
      if (data == 32'd0 || $realtime > limit) begin
        break;
      end
      repeat (20) @(negedge ring_clk);
    end
    if (data != 32'd0) begin
      fail($sformatf("%s: STATUS stayed at %h", what, data));
    end
  endtask

  task automatic write_enable(input bit enable, input string what);
    expect_write(REG_CONTROL, (setup_value_of(REG_CONTROL) & ~32'd1) | 32'(enable), what);
  endtask

  // Case lines first to last, camera c starting skew[c] ns after camera 0
  task automatic send_case_lines(input int first, input int last, input realtime skew [4]);
    for (int line = first; line <= last; line++) begin
      fork
        begin #(skew[0]); camera_case_line(0, line, 0); end
        begin #(skew[1]); camera_case_line(1, line, 0); end
        begin #(skew[2]); camera_case_line(2, line, 0); end
        begin #(skew[3]); camera_case_line(3, line, 0); end
      join
    end
  endtask

  // ==========================================================================
  // Run: line_rate
  // ==========================================================================

  // At 40 MAC columns the encoder takes one stitched pixel every four core
  // cycles, so a line of L pixels takes exactly 4 L cycles (specification,
  // sections 1.1 and 3.5).
  localparam int PIXEL_CYCLES  = 4;
  localparam int RATE_LINES    = 7;
  localparam int RATE_FIRST    = 2;
  localparam int SEAM_SETTINGS = 6;
  localparam int SEAM_VALUES [SEAM_SETTINGS][3] = '{
    '{152, 20, 20}, '{8, 8, 176}, '{122, 35, 35}, '{64, 64, 64}, '{156, 156, 158}, '{254, 254, 254}
  };

  int           rate_misses = 0;

  function automatic int stitched_length_of(int values [3]);
    int overlap;
    int length;
    length = 8192;
    for (int seam = 0; seam < 3; seam++) begin
      overlap = values[seam] & 32'hFE;
      length  = length - ((overlap < 8) ? 8 : overlap);
    end
    return (length > 8000) ? 8000 : length;
  endfunction

  // The camera 0 line starts are taken at px_clk edges, after the FIFO
  // has room, and the stitcher reads the camera words in bursts. A single
  // period is therefore known only to one px_clk period, 8 core cycles, and
  // on an exact line rate the periods alternate 8 cycles either side of
  // 4 L at some seam settings. Each period is held to 4 L within 8 cycles,
  // and the span of the four periods from line 2 on to four lines of 4 L
  // within 8 cycles, which finds a mean excess above 2 cycles a line.
  localparam int PX_CYCLES = 8;

  task automatic line_rate_setting(input int values [3]);
    int    length;
    int    first;
    int    cycles;
    int    span;
    int    judged;
    string periods;

    write_enable(1'b0, "clear ENABLE before a seam setting");
    wait_status_zero("before a seam setting");
    expect_write(REG_SEAM0, 32'(values[0]), "SEAM0 write");
    expect_write(REG_SEAM1, 32'(values[1]), "SEAM1 write");
    expect_write(REG_SEAM2, 32'(values[2]), "SEAM2 write");
    length = stitched_length_of(values);
    expect_value(REG_LINE_LENGTH, 32'(length), "LINE_LENGTH after the seam writes");
    write_enable(1'b1, "set ENABLE for a seam setting");

    // Zero lines back to back
    first = camera0_sols;
    for (int line = 0; line < RATE_LINES; line++) begin
      fork
        send_whole_line(0, 0, 1'b1);
        send_whole_line(1, 0, 1'b1);
        send_whole_line(2, 0, 1'b1);
        send_whole_line(3, 0, 1'b1);
      join
    end

    // Periods
    periods = "";
    judged  = 0;
    for (int i = first; i < first + RATE_LINES - 1; i++) begin
      cycles  = int'((camera0_sol_time[i + 1] - camera0_sol_time[i]) / (2.0 * core_half));
      periods = {periods, $sformatf(" %0d", cycles)};
      if (i >= first + RATE_FIRST) begin
        judged = judged + 1;
        if (cycles > PIXEL_CYCLES * length + PX_CYCLES || cycles < PIXEL_CYCLES * length - PX_CYCLES) begin
          rate_misses = rate_misses + 1;
          fail($sformatf("line rate: seams %0d,%0d,%0d (L %0d): line %0d took %0d core cycles, not %0d +- %0d",
                         values[0], values[1], values[2], length, i - first, cycles, PIXEL_CYCLES * length,
                         PX_CYCLES));
        end
      end
    end
    span = int'((camera0_sol_time[first + RATE_LINES - 1] - camera0_sol_time[first + RATE_FIRST]) / (2.0 * core_half));
    note($sformatf("line rate: seams %0d,%0d,%0d, L %0d, camera 0 line periods%s core cycles",
                   values[0], values[1], values[2], length, periods));
    note($sformatf("line rate: seams %0d,%0d,%0d, mean period from line %0d on %0d core cycles",
                   values[0], values[1], values[2], RATE_FIRST, span / judged));
    if (span > judged * PIXEL_CYCLES * length + PX_CYCLES || span < judged * PIXEL_CYCLES * length - PX_CYCLES) begin
      rate_misses = rate_misses + 1;
      fail($sformatf("line rate: seams %0d,%0d,%0d: lines %0d to %0d took %0d core cycles, not %0d +- %0d",
                     values[0], values[1], values[2], RATE_FIRST, RATE_LINES - 1, span,
                     judged * PIXEL_CYCLES * length, PX_CYCLES));
    end
  endtask

  task automatic run_line_rate();
    int received;
    load_case("enable_restart", 1'b1);
    ready_mode = READY_HIGH;
    reset_all(100.0);
    run_setup(1'b0);
    sink_compare = 1'b0;
    received     = beats_received;
    for (int setting = 0; setting < SEAM_SETTINGS; setting++) begin
      line_rate_setting(SEAM_VALUES[setting]);
    end
    write_enable(1'b0, "clear ENABLE after the seam settings");
    wait_status_zero("after the seam settings");
    if (beats_received != received) begin
      fail($sformatf("line rate: %0d descriptor beats came from zero lines", beats_received - received));
    end
    note($sformatf("line rate: %0d misses over %0d seam settings", rate_misses, SEAM_SETTINGS));
  endtask

  // ==========================================================================
  // Run: enable_restart
  // ==========================================================================

  localparam realtime RESTART_HOLD = 50.0e3;

  // The case sends its scene with ENABLE set, clears ENABLE, sets it, clears
  // it again after gap and sets it once more RESTART_HOLD later, with no
  // camera line between the rising edges, then sends the scene again.
  task automatic enable_restart_trial(input realtime gap, input string what);
    realtime none [4];
    int      count;
    none = '{0.0, 0.0, 0.0, 0.0};
    start_compare();

    // Scene with ENABLE set
    send_case_lines(0, 2, none);
    wait_status_zero({what, ": after the first scene"});
    read_line_count(count);
    if (count != wait_count_of(3)) begin
      fail($sformatf("%s: LINE_COUNT is %0d after the first scene, not %0d", what, count, wait_count_of(3)));
    end

    // ENABLE edges
    write_enable(1'b0, {what, ": clear ENABLE"});
    wait_status_zero({what, ": after ENABLE fell"});
    write_enable(1'b1, {what, ": first set"});
    #(gap);
    write_enable(1'b0, {what, ": clear after the first set"});
    #(RESTART_HOLD);
    write_enable(1'b1, {what, ": second set"});

    // Scene again, scored from its second line on. The flush scores the
    // last line, so LINE_COUNT is one short of the final value before it.
    send_case_lines(3, 5, none);
    wait_status_zero({what, ": after the second scene"});
    read_line_count(count);
    if (count != int'(final_value_of(REG_LINE_COUNT)) - 1) begin
      fail($sformatf("%s: LINE_COUNT is %0d after the second scene, not %0d", what, count,
                     int'(final_value_of(REG_LINE_COUNT)) - 1));
    end
    flush_and_drain();
    check_finals();
    note($sformatf("%s: LINE_COUNT %0d before the flush, the model's first descriptor after the restart %h",
                   what, count, expect_words[1][127:0]));
  endtask

  // The scene again after a flush, with the counters cleared and ENABLE
  // set as after the setup
  task automatic restart_case_again(input string what);
    write_enable(1'b0, {what, ": clear ENABLE after the flush"});
    wait_status_zero({what, ": before the case"});
    expect_write(REG_COMMAND, COMMAND_CLEAR, {what, ": CLEAR_COUNTERS"});
    write_enable(1'b1, {what, ": set ENABLE for the case"});
  endtask

  // ENABLE is set and cleared again while cameras 0 and 1 have sent the
  // start of a line that cameras 2 and 3 start SKEW_DELAY later, so that
  // line goes by disabled. The cameras stay in step, so line alignment
  // discards nothing. ENABLE is then set once more, and of the two lines
  // after it only the first is scored. The open blobs of the scene are
  // counted at the first set alone.
  localparam realtime SKEW_DELAY = 10.0e3;
  localparam realtime SKEW_CLEAR = 5.0e3;

  task automatic skewed_clear_trial(input string what);
    realtime     none [4];
    realtime     skew [4];
    logic [31:0] data;
    int          count;
    none = '{0.0, 0.0, 0.0, 0.0};
    skew = '{0.0, 0.0, SKEW_DELAY, SKEW_DELAY};
    sink_compare = 1'b0;

    send_case_lines(0, 2, none);
    wait_status_zero({what, ": after the first scene"});
    write_enable(1'b0, {what, ": clear ENABLE"});
    wait_status_zero({what, ": after ENABLE fell"});

    // Set, then clear before the skewed line is stitched
    fork
      send_case_lines(3, 3, skew);
      begin
        write_enable(1'b1, {what, ": set before the skewed line"});
        #(SKEW_CLEAR);
        write_enable(1'b0, {what, ": clear before the skewed line is stitched"});
      end
    join
    wait_status_zero({what, ": after the skewed line"});
    write_enable(1'b1, {what, ": set after the skewed line"});
    send_case_lines(4, 5, none);
    wait_status_zero({what, ": after the last lines"});

    read_line_count(count);
    expect_read(REG_LINES_DISCARDED, data, {what, ": LINES_DISCARDED read"});
    note($sformatf("%s: LINES_DISCARDED %0d, LINE_COUNT %0d after two lines", what, data, count));
    if (data != 32'd0) begin
      fail($sformatf("%s: LINES_DISCARDED is %0d with the cameras in step", what, data));
    end
    if (count != 1) begin
      fail($sformatf("%s: LINE_COUNT is %0d after two lines enabled, not 1", what, count));
    end
    expect_read(REG_BLOBS_DISCARDED, data, {what, ": BLOBS_DISCARDED read"});
    if (data != final_value_of(REG_BLOBS_DISCARDED)) begin
      fail($sformatf("%s: BLOBS_DISCARDED is %0d, not %0d", what, data, final_value_of(REG_BLOBS_DISCARDED)));
    end
  endtask

  task automatic run_enable_restart();
    load_case("enable_restart", 1'b1);
    ready_mode = READY_RANDOM;
    reset_all(100.0);
    run_setup(1'b0);
    enable_restart_trial(0.0, "restart at once");
    restart_case_again("restart after 2 us");
    enable_restart_trial(2.0e3, "restart after 2 us");
    restart_case_again("restart after 30 us");
    enable_restart_trial(30.0e3, "restart after 30 us");
    restart_case_again("skewed cameras");
    skewed_clear_trial("skewed cameras");
  endtask
