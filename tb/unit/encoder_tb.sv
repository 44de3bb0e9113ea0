// ============================================================================
// encoder_tb.sv   Unit test of the row buffer, encoder and cleanup
// ============================================================================

`timescale 1ns / 1ps

module encoder_tb;

  parameter int MAC_COLUMNS = 40;

  localparam int SLOT_CYCLES  = (152 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int MAX_EVENTS   = 16384;
  localparam int MAX_SCORES   = 16384;
  localparam int MAX_RUNS     = 4096;
  localparam int MAX_SECTIONS = 64;
  localparam int MAX_SHOWN    = 20;

  // events.hex operations
  localparam logic [7:0] OP_WINDOW     = 8'h01;
  localparam logic [7:0] OP_PIXEL      = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h03;
  localparam logic [7:0] OP_READ       = 8'h04;
  localparam logic [7:0] OP_RECIPE     = 8'h05;
  localparam logic [7:0] OP_RESTART    = 8'h06;
  localparam logic [7:0] OP_RESET      = 8'h08;
  localparam logic [7:0] OP_DRAIN      = 8'h09;
  localparam logic [7:0] OP_CLEANUP    = 8'h0A;
  localparam logic [7:0] OP_LENGTH     = 8'h0B;
  localparam logic [7:0] OP_SOURCE     = 8'h0C;
  localparam logic [7:0] OP_READY      = 8'h0D;
  localparam logic [7:0] OP_SECTION    = 8'h0E;
  localparam logic [7:0] OP_PERIOD     = 8'h0F;
  localparam logic [7:0] OP_COPY_RESET = 8'h10;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  logic         clk = 1'b0;
  logic         rst;

  logic [2:0]   cfg_recipe;
  logic [12:0]  cfg_line_length;
  logic [12:0]  cfg_threshold;
  logic [3:0]   cfg_k;
  logic         restart_toggle;
  logic         recipe_write_toggle;

  logic         weight_table_request;
  logic         weight_table_write;
  logic [5:0]   weight_table_address;
  logic [255:0] weight_table_write_data;
  logic         weight_table_acknowledge;
  logic [255:0] weight_table_read_data;

  logic         pixel_valid;
  logic         pixel_ready;
  logic [7:0]   pixel_value;
  logic         pixel_first;
  logic         pixel_flush;

  logic         buffer_window_valid;
  logic         buffer_window_ready;
  logic [71:0]  buffer_window_pixels;
  logic [12:0]  buffer_window_column;
  logic [15:0]  buffer_window_line;
  logic         buffer_window_scored;
  logic         buffer_window_last;
  logic         buffer_window_flush;

  logic         bench_window_valid;
  logic [71:0]  bench_window_pixels;
  logic [12:0]  bench_window_column;
  logic [15:0]  bench_window_line;
  logic         bench_window_scored;
  logic         bench_window_last;
  logic         bench_window_flush;

  logic         from_row_buffer;
  logic         window_valid;
  logic         window_ready;
  logic [71:0]  window_pixels;
  logic [12:0]  window_column;
  logic [15:0]  window_line;
  logic         window_scored;
  logic         window_last;
  logic         window_flush;

  logic         score_valid;
  logic [12:0]  score_value;
  logic [12:0]  score_column;
  logic [15:0]  score_line;
  logic         score_scored;
  logic         score_last;
  logic         score_flush;
  logic [5:0]   run_queue_free;

  logic         run_valid;
  logic         run_ready;
  logic [1:0]   run_kind;
  logic [12:0]  run_first;
  logic [12:0]  run_last;
  logic [12:0]  run_peak;
  logic [15:0]  run_line;

  logic         row_buffer_busy;
  logic         cleanup_busy;
  logic         encode_busy;
  logic         encode_restart_taken;
  logic         encode_recipe_write_taken;
  logic [2:0]   recipe_active;
  logic         line_scored_pulse;
  logic         run_overflow_pulse;

  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Encode clock gate
  // --------------------------------------------------------------------------

  // The units run on a gated clock that closes after 16 cycles without busy
  // or a wake request, so that work missing from encode_busy shows up as a
  // lost clock edge.
  logic gate_enable = 1'b1;
  logic encode_clk;
  int   idle_cycles = 0;
  int   closed_cycles = 0;
  bit   wake;

  assign encode_clk = clk & gate_enable;

  always @(negedge clk) begin
    wake = rst | pixel_valid | bench_window_valid | encode_busy | weight_table_request
         | (cfg_recipe != recipe_active) | (restart_toggle != encode_restart_taken)
         | (recipe_write_toggle != encode_recipe_write_taken);
    idle_cycles = wake ? 0 : idle_cycles + 1;
    gate_enable = idle_cycles < 16;
    closed_cycles += gate_enable ? 0 : 1;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  row_buffer u_row_buffer (
    .clk             (encode_clk),
    .rst             (rst),
    .cfg_line_length (cfg_line_length),
    .restart_toggle  (restart_toggle),
    .pixel_valid     (pixel_valid),
    .pixel_ready     (pixel_ready),
    .pixel_value     (pixel_value),
    .pixel_first     (pixel_first),
    .pixel_flush     (pixel_flush),
    .window_valid    (buffer_window_valid),
    .window_ready    (buffer_window_ready),
    .window_pixels   (buffer_window_pixels),
    .window_column   (buffer_window_column),
    .window_line     (buffer_window_line),
    .window_scored   (buffer_window_scored),
    .window_last     (buffer_window_last),
    .window_flush    (buffer_window_flush),
    .row_buffer_busy (row_buffer_busy)
  );

  // window source: the row buffer or the bench
  assign buffer_window_ready = from_row_buffer & window_ready;
  assign window_valid  = from_row_buffer ? buffer_window_valid  : bench_window_valid;
  assign window_pixels = from_row_buffer ? buffer_window_pixels : bench_window_pixels;
  assign window_column = from_row_buffer ? buffer_window_column : bench_window_column;
  assign window_line   = from_row_buffer ? buffer_window_line   : bench_window_line;
  assign window_scored = from_row_buffer ? buffer_window_scored : bench_window_scored;
  assign window_last   = from_row_buffer ? buffer_window_last   : bench_window_last;
  assign window_flush  = from_row_buffer ? buffer_window_flush  : bench_window_flush;

  encoder #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_encoder (
    .clk                       (encode_clk),
    .rst                       (rst),
    .cfg_recipe                (cfg_recipe),
    .restart_toggle            (restart_toggle),
    .recipe_write_toggle       (recipe_write_toggle),
    .weight_table_request      (weight_table_request),
    .weight_table_write        (weight_table_write),
    .weight_table_address      (weight_table_address),
    .weight_table_write_data   (weight_table_write_data),
    .weight_table_acknowledge  (weight_table_acknowledge),
    .weight_table_read_data    (weight_table_read_data),
    .window_valid              (window_valid),
    .window_ready              (window_ready),
    .window_pixels             (window_pixels),
    .window_column             (window_column),
    .window_line               (window_line),
    .window_scored             (window_scored),
    .window_last               (window_last),
    .window_flush              (window_flush),
    .score_valid               (score_valid),
    .score_value               (score_value),
    .score_column              (score_column),
    .score_line                (score_line),
    .score_scored              (score_scored),
    .score_last                (score_last),
    .score_flush               (score_flush),
    .run_queue_free            (run_queue_free),
    .row_buffer_busy           (row_buffer_busy),
    .cleanup_busy              (cleanup_busy),
    .encode_busy               (encode_busy),
    .encode_restart_taken      (encode_restart_taken),
    .encode_recipe_write_taken (encode_recipe_write_taken),
    .recipe_active             (recipe_active)
  );

  cleanup u_cleanup (
    .clk                (encode_clk),
    .rst                (rst),
    .cfg_threshold      (cfg_threshold),
    .cfg_k              (cfg_k),
    .score_valid        (score_valid),
    .score_value        (score_value),
    .score_column       (score_column),
    .score_line         (score_line),
    .score_scored       (score_scored),
    .score_last         (score_last),
    .score_flush        (score_flush),
    .run_queue_free     (run_queue_free),
    .run_valid          (run_valid),
    .run_ready          (run_ready),
    .run_kind           (run_kind),
    .run_first          (run_first),
    .run_last           (run_last),
    .run_peak           (run_peak),
    .run_line           (run_line),
    .line_scored_pulse  (line_scored_pulse),
    .run_overflow_pulse (run_overflow_pulse),
    .cleanup_busy       (cleanup_busy)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int shown = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (shown < MAX_SHOWN) begin
        $error("encoder_tb: %s", what);
      end
      shown++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [319:0] events          [MAX_EVENTS];
  logic [59:0]  expected_scores [MAX_SCORES];
  logic [67:0]  expected_runs   [MAX_RUNS];
  int           score_total = 0;
  int           run_total   = 0;
  int           line_end_total = 0;

  string        section_names  [MAX_SECTIONS];
  int           section_scores [MAX_SECTIONS];
  int           section_wrong  [MAX_SECTIONS];
  int           section        = 0;
  int           section_total  = 0;

  // Entries past the end of a file keep the all-ones fill.
  task automatic load_vectors();
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    for (int i = 0; i < MAX_EVENTS; i++) events[i] = '1;
    for (int i = 0; i < MAX_SCORES; i++) expected_scores[i] = '1;
    for (int i = 0; i < MAX_RUNS; i++)   expected_runs[i] = '1;
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/scores.hex"}, expected_scores);
    $readmemh({folder, "/runs.hex"}, expected_runs);
    while (score_total < MAX_SCORES && expected_scores[score_total] !== '1) score_total++;
    while (run_total < MAX_RUNS && expected_runs[run_total] !== '1) run_total++;
    for (int i = 0; i < run_total; i++) begin
      line_end_total += (expected_runs[i][67:64] == 4'd1) ? 1 : 0;
    end
    for (int i = 0; i < MAX_SECTIONS; i++) begin
      section_names[i]  = "";
      section_scores[i] = 0;
      section_wrong[i]  = 0;
    end
    check(events[0][319:312] == OP_SECTION && score_total > 0 && run_total > 0,
          $sformatf("vectors in %s: %0d scores, %0d runs", folder, score_total, run_total));
  endtask

  function automatic string name_of(input logic [255:0] text);
    string name;
    name = "";
    for (int index = 31; index >= 0; index--) begin
      if (text[8*index +: 8] != 8'd0) begin
        name = {name, string'(text[8*index +: 8])};
      end
    end
    return name;
  endfunction

  // --------------------------------------------------------------------------
  // Weight table access
  // --------------------------------------------------------------------------

  bit access_busy = 1'b0;

  // Four-phase handshake, with the request held a few cycles after the
  // acknowledge to check that the acknowledge and the word stay. A write may
  // toggle recipe_write_toggle at the acknowledge, as reg_bank does.
  task automatic table_access(input bit write, input int address, input logic [255:0] data, input bit toggle);
    logic [255:0] read_data;
    access_busy             = 1'b1;
    weight_table_address    = 6'(address);
    weight_table_write      = write;
    weight_table_write_data = write ? data : '0;
    weight_table_request    = 1'b1;
    do @(negedge clk); while (!weight_table_acknowledge);
    if (toggle) begin
      recipe_write_toggle = ~recipe_write_toggle;
    end
    read_data = weight_table_read_data;
    if (!write) begin
      check(read_data == data, $sformatf("table read of word %0d gave %h, expected %h", address, read_data, data));
    end
    repeat (3) @(negedge clk);
    check(weight_table_acknowledge && (write || weight_table_read_data == read_data), "acknowledge and word held");
    weight_table_request = 1'b0;
    do @(negedge clk); while (weight_table_acknowledge);
    access_busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int      ready_mode  = READY_ALWAYS;
  int      hold_cycles = 0;
  int      score_index = 0;
  int      run_index   = 0;
  int      lines_scored_seen = 0;
  int      overflows_seen    = 0;
  longint  encode_cycle = 0;
  longint  last_take    = -1;
  bit      record_line_starts = 1'b0;
  longint  line_starts [$];
  int      distance_takes [2][4];
  int      column_takes   [2][SLOT_CYCLES];
  int      held_windows   = 0;
  int      early_ready    = 0;
  logic [59:0] expected_score;
  logic [67:0] expected_run;

  initial begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bin = 0; bin < 4; bin++) distance_takes[parity][bin] = 0;
      for (int bin = 0; bin < SLOT_CYCLES; bin++) column_takes[parity][bin] = 0;
    end
  end

  always @(negedge clk) begin
    if (ready_mode == READY_HELD && hold_cycles == 0) begin
      ready_mode = READY_ALWAYS;
    end
    hold_cycles = (hold_cycles > 0) ? hold_cycles - 1 : 0;
    case (ready_mode)
      READY_RANDOM: run_ready = $urandom_range(1) == 0;
      READY_HELD:   run_ready = 1'b0;
      default:      run_ready = 1'b1;
    endcase
  end

  // Each sample is taken at an edge of the encode clock, ahead of the
  // registers that it updates.
  always @(posedge encode_clk) begin
    int slots;
    int parity;
    encode_cycle <= encode_cycle + 1;
    if (rst) begin
      last_take = -1;
    end else begin

      // takes
      if (window_valid && window_ready) begin
        parity = int'(u_encoder.slot_parity);
        if (last_take >= 0) begin
          slots = int'((encode_cycle - last_take) / SLOT_CYCLES);
          distance_takes[parity][(slots > 4) ? 3 : slots - 1]++;
        end
        column_takes[parity][int'(window_column) % SLOT_CYCLES]++;
        last_take = encode_cycle;
        if (record_line_starts && window_column == 13'd0) begin
          line_starts.push_back(encode_cycle);
        end
      end
      if (window_valid && !window_ready && u_encoder.slot_cycle == 3'd0) begin
        held_windows++;
      end
      if (window_ready && u_encoder.slot_cycle != 3'd0) begin
        early_ready++;
      end

      // scores
      if (score_valid) begin
        if (score_index >= score_total) begin
          check(1'b0, $sformatf("score beyond the %0d expected at column %0d line %0d", score_total,
                                score_column, score_line));
        end else begin
          expected_score = expected_scores[score_index];
          section_scores[expected_score[59:52]]++;
          if ({score_value, score_column, score_line, score_scored, score_last, score_flush}
              != {expected_score[48:36], expected_score[32:20], expected_score[19:4], expected_score[2:0]}) begin
            section_wrong[expected_score[59:52]]++;
          end
          check({score_value, score_column, score_line, score_scored, score_last, score_flush}
                == {expected_score[48:36], expected_score[32:20], expected_score[19:4], expected_score[2:0]},
                $sformatf("score %0d (%s): value %0d column %0d line %0d flags %b, expected %0d column %0d line %0d flags %b",
                          score_index, section_names[expected_score[59:52]], $signed(score_value), score_column,
                          score_line, {score_scored, score_last, score_flush}, $signed(expected_score[48:36]),
                          expected_score[32:20], expected_score[19:4], expected_score[2:0]));
        end
        score_index++;
      end

      // runs
      if (run_valid && run_ready) begin
        if (run_index >= run_total) begin
          check(1'b0, $sformatf("run beyond the %0d expected: kind %0d line %0d", run_total, run_kind, run_line));
        end else begin
          expected_run = expected_runs[run_index];
          if (run_kind == 2'd0) begin
            check({run_kind, run_first, run_last, run_peak, run_line}
                  == {expected_run[65:64], expected_run[60:48], expected_run[44:32], expected_run[28:16], expected_run[15:0]},
                  $sformatf("run %0d: %0d..%0d peak %0d line %0d, expected kind %0d %0d..%0d peak %0d line %0d",
                            run_index, run_first, run_last, $signed(run_peak), run_line, expected_run[65:64],
                            expected_run[60:48], expected_run[44:32], $signed(expected_run[28:16]), expected_run[15:0]));
          end else begin
            check({run_kind, run_line} == {expected_run[65:64], expected_run[15:0]},
                  $sformatf("run %0d: end marker kind %0d line %0d, expected kind %0d line %0d",
                            run_index, run_kind, run_line, expected_run[65:64], expected_run[15:0]));
          end
        end
        run_index++;
      end

      lines_scored_seen += line_scored_pulse ? 1 : 0;
      overflows_seen    += run_overflow_pulse ? 1 : 0;
    end
  end

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  logic [319:0] record;
  logic [7:0]   op;
  logic [15:0]  field_a;
  logic [15:0]  field_b;
  logic [15:0]  field_c;
  logic [7:0]   flags;
  logic [255:0] data;

  task automatic quiet_inputs(input bit keep_window, input bit keep_pixel);
    if (!keep_window) begin
      bench_window_valid = 1'b0;
    end
    if (!keep_pixel) begin
      pixel_valid = 1'b0;
    end
  endtask

  // The window stays valid after it is taken, so that a window that follows
  // with no gap keeps the port busy in every slot.
  task automatic send_window();
    quiet_inputs(field_a == 16'd0, 1'b0);
    if (field_a != 16'd0) begin
      repeat (field_a) @(negedge clk);
    end
    bench_window_pixels = data[71:0];
    bench_window_column = field_c[12:0];
    bench_window_line   = field_b;
    bench_window_scored = flags[2];
    bench_window_last   = flags[1];
    bench_window_flush  = flags[0];
    bench_window_valid  = 1'b1;
    do @(posedge encode_clk); while (!window_ready);
    @(negedge clk);
  endtask

  task automatic send_pixel();
    quiet_inputs(1'b0, field_a == 16'd0);
    if (field_a != 16'd0) begin
      repeat (field_a) @(negedge clk);
    end
    pixel_value = data[7:0];
    pixel_first = flags[1];
    pixel_flush = flags[0];
    pixel_valid = 1'b1;
    do @(posedge encode_clk); while (!pixel_ready);
    @(negedge clk);
  endtask

  // The request registers of the encoder take a cycle, so each request is
  // given two cycles before the next window can meet it.
  task automatic settle();
    repeat (2) @(negedge clk);
  endtask

  task automatic drain();
    int quiet;
    while (access_busy) @(negedge clk);
    quiet = 0;
    while (quiet < 24) begin
      @(negedge clk);
      quiet = encode_busy ? 0 : quiet + 1;
    end
  endtask

  task automatic run_events();
    int  index;
    int  wait_cycles;
    bit  done;
    index = 0;
    done  = 1'b0;
    while (!done) begin
      record  = events[index];
      op      = record[319:312];
      field_a = record[311:296];
      field_b = record[295:280];
      field_c = record[279:264];
      flags   = record[263:256];
      data    = record[255:0];
      index++;
      case (op)
        OP_WINDOW: begin
          send_window();
        end
        OP_PIXEL: begin
          send_pixel();
        end
        OP_WRITE, OP_READ: begin
          quiet_inputs(1'b0, 1'b0);
          while (access_busy) @(negedge clk);
          fork
            table_access(op == OP_WRITE, int'(field_a), data, flags[0]);
          join_none
          settle();
        end
        OP_RECIPE: begin
          quiet_inputs(1'b0, 1'b0);
          cfg_recipe = field_a[2:0];
          settle();
        end
        OP_RESTART: begin
          quiet_inputs(1'b0, 1'b0);
          restart_toggle = ~restart_toggle;
          settle();
        end
        OP_RESET: begin
          quiet_inputs(1'b0, 1'b0);
          rst                 = 1'b1;
          cfg_recipe          = 3'd0;
          restart_toggle      = 1'b0;
          recipe_write_toggle = 1'b0;
          repeat (field_a) @(negedge clk);
          rst = 1'b0;
          settle();
        end
        OP_COPY_RESET: begin
          quiet_inputs(1'b0, 1'b0);
          if (field_c[0]) begin
            recipe_write_toggle = ~recipe_write_toggle;
          end else begin
            restart_toggle = ~restart_toggle;
          end

          // first copy read
          wait_cycles = 0;
          do begin
            @(negedge clk);
            wait_cycles++;
          end while (!u_encoder.weight_enable && wait_cycles < 32);
          check(u_encoder.weight_enable && !weight_table_request,
                $sformatf("no copy read within 32 cycles of the toggle in %s", section_names[section]));

          // rst first sampled field_a edges after the first read
          repeat (field_a) @(negedge clk);
          rst                 = 1'b1;
          cfg_recipe          = 3'd0;
          restart_toggle      = 1'b0;
          recipe_write_toggle = 1'b0;
          repeat (field_b) @(negedge clk);
          rst = 1'b0;
          settle();
        end
        OP_DRAIN: begin
          quiet_inputs(1'b0, 1'b0);
          drain();
          check(recipe_active == field_a[2:0] && encode_restart_taken == restart_toggle
                && encode_recipe_write_taken == recipe_write_toggle
                && restart_toggle == field_b[0] && recipe_write_toggle == field_c[0],
                $sformatf("after the drain of %s: recipe %0d active, expected %0d, toggles %b%b taken %b%b, expected %b%b",
                          section_names[section], recipe_active, field_a[2:0], restart_toggle, recipe_write_toggle,
                          encode_restart_taken, encode_recipe_write_taken, field_b[0], field_c[0]));
        end
        OP_CLEANUP: begin
          cfg_threshold = field_a[12:0];
          cfg_k         = field_b[3:0];
        end
        OP_LENGTH: begin
          cfg_line_length = field_a[12:0];
          settle();
        end
        OP_SOURCE: begin
          quiet_inputs(1'b0, 1'b0);
          from_row_buffer = field_a[0];
        end
        OP_READY: begin
          ready_mode  = int'(field_a);
          hold_cycles = int'(field_b);
        end
        OP_SECTION: begin
          section = int'(field_a);
          section_names[section] = name_of(data);
          section_total = section + 1;
        end
        OP_PERIOD: begin
          if (field_a[0]) begin
            line_starts.delete();
            record_line_starts = 1'b1;
          end else begin
            record_line_starts = 1'b0;
            check(line_starts.size() >= 3, $sformatf("%0d line starts recorded", line_starts.size()));
            for (int start = 1; start < line_starts.size(); start++) begin
              check(line_starts[start] - line_starts[start-1] == longint'(field_b) * SLOT_CYCLES,
                    $sformatf("line period %0d cycles, expected %0d",
                              line_starts[start] - line_starts[start-1], int'(field_b) * SLOT_CYCLES));
            end
          end
        end
        OP_END: begin
          quiet_inputs(1'b0, 1'b0);
          drain();
          done = 1'b1;
        end
        default: begin
          check(1'b0, $sformatf("event %0d has the unknown operation %h", index - 1, op));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    bit covered;
    rst                     = 1'b1;
    cfg_recipe              = 3'd0;
    cfg_line_length         = 13'd41;
    cfg_threshold           = 13'd0;
    cfg_k                   = 4'd1;
    restart_toggle          = 1'b0;
    recipe_write_toggle     = 1'b0;
    weight_table_request    = 1'b0;
    weight_table_write      = 1'b0;
    weight_table_address    = 6'd0;
    weight_table_write_data = '0;
    pixel_valid             = 1'b0;
    pixel_value             = 8'd0;
    pixel_first             = 1'b0;
    pixel_flush             = 1'b0;
    bench_window_valid      = 1'b0;
    bench_window_pixels     = '0;
    bench_window_column     = 13'd0;
    bench_window_line       = 16'd0;
    bench_window_scored     = 1'b0;
    bench_window_last       = 1'b0;
    bench_window_flush      = 1'b0;
    from_row_buffer         = 1'b0;
    run_ready               = 1'b1;
    load_vectors();
    repeat (40) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(!window_valid && !score_valid && !run_valid && run_queue_free == 6'd32 && !weight_table_acknowledge
          && !line_scored_pulse && !run_overflow_pulse && recipe_active == 3'd0
          && !encode_restart_taken && !encode_recipe_write_taken && pixel_ready,
          "outputs at their reset values");

    run_events();
    $display("encoder_tb: events done at %0.1f us", $realtime / 1000.0);

    // totals
    check(score_index == score_total, $sformatf("%0d scores seen, %0d expected", score_index, score_total));
    check(run_index == run_total, $sformatf("%0d runs seen, %0d expected", run_index, run_total));
    check(lines_scored_seen == line_end_total,
          $sformatf("%0d line pulses, expected %0d", lines_scored_seen, line_end_total));
    check(overflows_seen == 0, $sformatf("%0d overflow pulses", overflows_seen));
    check(!encode_busy && !row_buffer_busy && !cleanup_busy, "idle at the end");
    check(closed_cycles > 100, $sformatf("encode clock gated for %0d cycles", closed_cycles));
    check(held_windows > 0, "no window was held off at a slot start");
    check(early_ready == 0, $sformatf("window_ready high in %0d cycles outside slot cycle 0", early_ready));

    // Every slot distance up to four and every column residue at both slot
    // parities must have been taken.
    covered = 1'b1;
    for (int parity = 0; parity < 2; parity++) begin
      $display("encoder_tb: slot parity %0d, takes 1/2/3/4+ slots apart: %0d %0d %0d %0d", parity,
               distance_takes[parity][0], distance_takes[parity][1], distance_takes[parity][2],
               distance_takes[parity][3]);
      for (int bin = 0; bin < 4; bin++) covered &= distance_takes[parity][bin] > 0;
      for (int bin = 0; bin < SLOT_CYCLES; bin++) begin
        $display("encoder_tb: slot parity %0d, takes of columns %0d modulo %0d: %0d", parity, bin, SLOT_CYCLES,
                 column_takes[parity][bin]);
        covered &= column_takes[parity][bin] > 0;
      end
    end
    check(covered, "a slot distance or column residue was never taken at one slot parity");

    for (int index = 0; index < section_total; index++) begin
      $display("encoder_tb: section %2d  %5d scores  %4d wrong  %s", index, section_scores[index],
               section_wrong[index], section_names[index]);
      check(section_scores[index] > 0, $sformatf("section %s scored nothing", section_names[index]));
    end

    $display("encoder_tb: MAC_COLUMNS %0d, %0d passed, %0d failed", MAC_COLUMNS, passed, failed);
    if (failed == 0) begin
      $display("encoder_unit: PASS MAC_COLUMNS %0d, %0d scores and %0d runs as the model in %0d sections",
               MAC_COLUMNS, score_index, run_index, section_total);
    end else begin
      $display("encoder_unit: FAIL MAC_COLUMNS %0d, %0d checks failed", MAC_COLUMNS, failed);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("encoder_tb: watchdog");
    $display("encoder_unit: FAIL MAC_COLUMNS %0d, watchdog after event processing stalled", MAC_COLUMNS);
    $finish;
  end

endmodule
