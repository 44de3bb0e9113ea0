// ============================================================================
// encoder_tb.sv   Unit test of the row buffer, encoder and cleanup
// ============================================================================

`timescale 1ns / 1ps

module encoder_tb;

  parameter int MAC_COLUMNS = 32;

  localparam int TREES       = MAC_COLUMNS / 8;
  localparam int SLOT_CYCLES = (152 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int MAX_LENGTH  = 2700;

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
  logic         constants_toggle;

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
  logic         encode_constants_taken;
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
    wake = rst | pixel_valid | encode_busy | weight_table_request
         | (cfg_recipe != recipe_active) | (constants_toggle != encode_constants_taken);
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
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window_pixels   (window_pixels),
    .window_column   (window_column),
    .window_line     (window_line),
    .window_scored   (window_scored),
    .window_last     (window_last),
    .window_flush    (window_flush),
    .row_buffer_busy (row_buffer_busy)
  );

  encoder #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_encoder (
    .clk                      (encode_clk),
    .rst                      (rst),
    .cfg_recipe               (cfg_recipe),
    .restart_toggle           (restart_toggle),
    .constants_toggle         (constants_toggle),
    .weight_table_request     (weight_table_request),
    .weight_table_write       (weight_table_write),
    .weight_table_address     (weight_table_address),
    .weight_table_write_data  (weight_table_write_data),
    .weight_table_acknowledge (weight_table_acknowledge),
    .weight_table_read_data   (weight_table_read_data),
    .window_valid             (window_valid),
    .window_ready             (window_ready),
    .window_pixels            (window_pixels),
    .window_column            (window_column),
    .window_line              (window_line),
    .window_scored            (window_scored),
    .window_last              (window_last),
    .window_flush             (window_flush),
    .score_valid              (score_valid),
    .score_value              (score_value),
    .score_column             (score_column),
    .score_line               (score_line),
    .score_scored             (score_scored),
    .score_last               (score_last),
    .score_flush              (score_flush),
    .run_queue_free           (run_queue_free),
    .row_buffer_busy          (row_buffer_busy),
    .cleanup_busy             (cleanup_busy),
    .encode_busy              (encode_busy),
    .encode_restart_taken     (encode_restart_taken),
    .encode_constants_taken   (encode_constants_taken),
    .recipe_active            (recipe_active)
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("encoder_tb: %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Weight table model and access
  // --------------------------------------------------------------------------

  logic [255:0] table_model [64];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [255:0] constants_word(input int shift1, input int shift2, input int shift3,
                                                  input int bias_range, input int output_bias_range);
    logic [255:0] word;
    word = random_word();
    for (int k = 0; k < 8; k++) begin
      word[12*k +: 12]      = 12'($signed($urandom_range(2 * bias_range)) - bias_range);
      word[96 + 12*k +: 12] = 12'($signed($urandom_range(2 * bias_range)) - bias_range);
    end
    word[192 +: 12] = 12'($signed($urandom_range(2 * output_bias_range)) - output_bias_range);
    word[204 +: 12] = 12'($signed($urandom_range(2 * output_bias_range)) - output_bias_range);
    word[216 +: 4]  = 4'(shift1);
    word[220 +: 4]  = 4'(shift2);
    word[224 +: 4]  = 4'(shift3);
    return word;
  endfunction

  // Four-phase handshake, with the request held a few cycles after the
  // acknowledge to check that the acknowledge and the word stay.
  task automatic table_access(input bit write, input int address, input logic [255:0] write_data,
                              output logic [255:0] read_data);
    @(negedge clk);
    weight_table_address    = 6'(address);
    weight_table_write      = write;
    weight_table_write_data = write_data;
    weight_table_request    = 1'b1;
    do @(negedge clk); while (!weight_table_acknowledge);
    read_data = weight_table_read_data;
    repeat (3) @(negedge clk);
    check(weight_table_acknowledge && (write || weight_table_read_data == read_data), "acknowledge and word held");
    weight_table_request = 1'b0;
    do @(negedge clk); while (weight_table_acknowledge);
    if (write) begin
      table_model[address] = write_data;
    end
  endtask

  task automatic table_write(input int address, input logic [255:0] data);
    logic [255:0] ignored;
    table_access(1'b1, address, data, ignored);
  endtask

  task automatic table_read(input int address, output logic [255:0] data);
    table_access(1'b0, address, '0, data);
  endtask

  // identity recipe: the score is the centre pixel
  task automatic load_identity_recipe(input int recipe);
    logic [255:0] words [8];
    for (int word = 0; word < 7; word++) begin
      words[word] = '0;
    end
    words[0 / TREES][8*(8*(0 % TREES) + 4) +: 8]  = 8'd1;
    words[9 / TREES][8*(8*(9 % TREES) + 0) +: 8]  = 8'd1;
    words[18 / TREES][8*(8*(18 % TREES) + 0) +: 8] = 8'd1;
    words[7] = '0;
    for (int word = 0; word < 8; word++) begin
      table_write(8 * recipe + word, words[word]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Network and cleanup model
  // --------------------------------------------------------------------------

  function automatic int weight_of(input int recipe, input int tree_cycle, input int column);
    logic [255:0]      word;
    logic signed [7:0] weight;
    word   = table_model[8 * recipe + tree_cycle / TREES];
    weight = word[8*(8*(tree_cycle % TREES) + column) +: 8];
    return int'(weight);
  endfunction

  function automatic int bias_of(input int recipe, input int low);
    logic signed [11:0] bias;
    bias = table_model[8 * recipe + 7][low +: 12];
    return int'(bias);
  endfunction

  function automatic int shift_of(input int recipe, input int low);
    return int'(table_model[8 * recipe + 7][low +: 4]);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int network_score(input int recipe, input int window [9]);
    int hidden1 [8];
    int hidden2 [8];
    int outputs [2];
    int sum;
    for (int k = 0; k < 8; k++) begin
      sum = 0;
      for (int i = 0; i < 8; i++) begin
        sum += weight_of(recipe, k, i) * window[i];
      end
      sum += weight_of(recipe, 8, k) * window[8];
      hidden1[k] = clamp((sum >>> shift_of(recipe, 216)) + bias_of(recipe, 12 * k), 0, 255);
    end
    for (int k = 0; k < 8; k++) begin
      sum = 0;
      for (int i = 0; i < 8; i++) begin
        sum += weight_of(recipe, 9 + k, i) * hidden1[i];
      end
      hidden2[k] = clamp((sum >>> shift_of(recipe, 220)) + bias_of(recipe, 96 + 12 * k), 0, 255);
    end
    for (int k = 0; k < 2; k++) begin
      sum = 0;
      for (int i = 0; i < 8; i++) begin
        sum += weight_of(recipe, 17 + k, i) * hidden2[i];
      end
      outputs[k] = clamp((sum >>> shift_of(recipe, 224)) + bias_of(recipe, 192 + 12 * k), -2048, 2047);
    end
    return outputs[1] - outputs[0];
  endfunction

  typedef struct packed {
    logic [12:0] column;
    logic [15:0] line;
    logic [12:0] value;
  } score_record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [12:0] first;
    logic [12:0] last;
    logic [12:0] peak;
    logic [15:0] line;
  } run_record_t;

  score_record_t expected_scores [$];
  run_record_t   expected_runs [$];
  int            expected_lines_scored = 0;
  int            expected_overflows    = 0;
  int            seen_lines_scored     = 0;
  int            seen_overflows        = 0;

  // stored lines of the model, 0 above 1
  logic [7:0] model_rows [2][MAX_LENGTH];
  bit         model_written [2];
  int         model_number [2];
  int         model_next_number;
  bit         model_restart;
  logic [7:0] incoming [MAX_LENGTH];
  int         line_scores [MAX_LENGTH];

  task automatic expect_runs(input int length, input int line, input bit flush);
    bit cleaned [MAX_LENGTH];
    bit raw [MAX_LENGTH];
    int count;
    int first;
    int peak;
    int kept;
    bit open;
    for (int x = 0; x < length; x++) begin
      raw[x] = line_scores[x] > int'($signed(cfg_threshold));
    end
    for (int x = 0; x < length; x++) begin
      count = 0;
      for (int offset = -4; offset <= 4; offset++) begin
        if (x + offset >= 0 && x + offset < length && raw[x + offset]) begin
          count++;
        end
      end
      cleaned[x] = count >= int'(cfg_k);
    end
    open = 1'b0;
    kept = 0;
    first = 0;
    peak = 0;
    for (int x = 0; x <= length; x++) begin
      if (x < length && cleaned[x]) begin
        if (!open) begin
          first = x;
          peak  = line_scores[x];
        end else if (line_scores[x] > peak) begin
          peak = line_scores[x];
        end
        open = 1'b1;
      end else if (open) begin
        if (kept < 256) begin
          expected_runs.push_back({2'd0, 13'(first), 13'(x - 1), 13'(peak), 16'(line)});
          kept++;
        end else begin
          expected_overflows++;
        end
        open = 1'b0;
      end
    end
    expected_runs.push_back({2'd1, 13'd0, 13'd0, 13'd0, 16'(line)});
    expected_lines_scored++;
    if (flush) begin
      expected_runs.push_back({2'd2, 13'd0, 13'd0, 13'd0, 16'(line)});
    end
  endtask

  // The scored line is the model's lower stored line, with the incoming line
  // below it.
  task automatic expect_scored_line(input int length, input bit flush);
    int window [9];
    int column;
    int recipe;
    recipe = int'(cfg_recipe);
    if (model_written[1]) begin
      for (int x = 0; x < length; x++) begin
        for (int i = 0; i < 9; i++) begin
          column = x - 1 + i % 3;
          window[i] = 0;
          if (column >= 0 && column < length) begin
            if (i < 3 && model_written[0]) begin
              window[i] = int'(model_rows[0][column]);
            end else if (i >= 3 && i < 6 && model_written[1]) begin
              window[i] = int'(model_rows[1][column]);
            end else if (i >= 6 && !flush) begin
              window[i] = int'(incoming[column]);
            end
          end
        end
        line_scores[x] = network_score(recipe, window);
        expected_scores.push_back({13'(x), 16'(model_number[1]), 13'(line_scores[x])});
      end
      expect_runs(length, model_number[1], flush);
    end else if (flush) begin
      expected_runs.push_back({2'd2, 13'd0, 13'd0, 13'd0, 16'(model_number[1])});
    end
  endtask

  // --------------------------------------------------------------------------
  // Pixel stream
  // --------------------------------------------------------------------------

  bit gaps = 1'b0;

  task automatic send_pixel(input logic [7:0] value, input bit first, input bit flush);
    bit accepted;
    if (gaps && $urandom_range(3) == 0) begin
      pixel_valid = 1'b0;
      repeat ($urandom_range(1, 12)) @(negedge clk);
    end
    pixel_valid = 1'b1;
    pixel_value = value;
    pixel_first = first;
    pixel_flush = flush;
    do begin
      accepted = pixel_ready;
      @(negedge clk);
    end while (!accepted);
    pixel_valid = 1'b0;
  endtask

  // Sends the line in `incoming`, after the model has scored the line above.
  // A recipe change at a column can follow a pause that empties the encoder.
  task automatic send_line(input bit flush, input int recipe_column = -1, input int new_recipe = 0,
                           input bit pause = 1'b0);
    int length;
    int number;
    length = int'(cfg_line_length);
    if (flush) begin
      for (int x = 0; x < length; x++) begin
        incoming[x] = 8'd0;
      end
    end
    expect_scored_line(length, flush);
    for (int x = 0; x < length; x++) begin
      if (x == recipe_column && pause) begin
        repeat (300) @(negedge clk);
        cfg_recipe = 3'(new_recipe);
        repeat (100) @(negedge clk);
      end else if (x == recipe_column) begin
        cfg_recipe = 3'(new_recipe);
      end
      send_pixel(incoming[x], x == 0, flush);
    end
    number = model_restart ? 0 : model_next_number;
    model_restart = 1'b0;
    model_next_number = flush ? number : number + 1;
    model_rows[0]    = model_rows[1];
    model_written[0] = model_written[1] & ~flush;
    model_number[0]  = model_number[1];
    for (int x = 0; x < length; x++) begin
      model_rows[1][x] = incoming[x];
    end
    model_written[1] = ~flush;
    model_number[1]  = number;
  endtask

  task automatic random_line(input int low, input int high);
    for (int x = 0; x < int'(cfg_line_length); x++) begin
      incoming[x] = 8'($urandom_range(high, low));
    end
    incoming[$urandom_range(int'(cfg_line_length) - 1)] = 8'd255;
    incoming[$urandom_range(int'(cfg_line_length) - 1)] = 8'd0;
  endtask

  // bright pixels in every even column, which at k = 5 gives a run of one
  // pixel in every even column away from the ends
  task automatic comb_line();
    for (int x = 0; x < int'(cfg_line_length); x++) begin
      incoming[x] = (x % 2 == 0) ? 8'($urandom_range(255, 101)) : 8'($urandom_range(100));
    end
  endtask

  // isolated bright pixels every tenth column, from column 4
  task automatic spike_line();
    for (int x = 0; x < int'(cfg_line_length); x++) begin
      incoming[x] = (x % 10 == 4) ? 8'(150 + (x / 10) % 100) : 8'($urandom_range(90));
    end
  endtask

  task automatic restart();
    @(negedge clk);
    restart_toggle   = ~restart_toggle;
    model_written[0] = 1'b0;
    model_written[1] = 1'b0;
    model_restart    = 1'b1;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 24) begin
      @(negedge clk);
      quiet = encode_busy ? 0 : quiet + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int          ready_mode = READY_ALWAYS;
  int          hold_cycles = 0;
  longint      cycle = 0;
  longint      line_start_cycles [$];
  bit          record_line_starts = 1'b0;
  int          longest_stall = 0;
  int          stall = 0;
  score_record_t expected_score;
  run_record_t   expected_run;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (ready_mode == READY_HELD && hold_cycles == 0) begin
        ready_mode = READY_RANDOM;
      end
      hold_cycles = (hold_cycles > 0) ? hold_cycles - 1 : 0;
      case (ready_mode)
        READY_RANDOM: run_ready = $urandom_range(1) == 0;
        READY_HELD:   run_ready = 1'b0;
        default:      run_ready = 1'b1;
      endcase

      if (score_valid && score_scored) begin
        if (expected_scores.size() == 0) begin
          check(1'b0, $sformatf("unexpected score at column %0d line %0d", score_column, score_line));
        end else begin
          expected_score = expected_scores.pop_front();
          check({score_column, score_line, score_value} == expected_score,
                $sformatf("score column %0d line %0d value %0d, expected column %0d line %0d value %0d",
                          score_column, score_line, $signed(score_value),
                          expected_score.column, expected_score.line, $signed(expected_score.value)));
        end
      end

      if (run_valid && run_ready) begin
        if (expected_runs.size() == 0) begin
          check(1'b0, $sformatf("unexpected run kind %0d line %0d", run_kind, run_line));
        end else begin
          expected_run = expected_runs.pop_front();
          if (run_kind == 2'd0) begin
            check({run_kind, run_first, run_last, run_peak, run_line} == expected_run,
                  $sformatf("run %0d..%0d peak %0d line %0d, expected kind %0d %0d..%0d peak %0d line %0d",
                            run_first, run_last, $signed(run_peak), run_line, expected_run.kind,
                            expected_run.first, expected_run.last, $signed(expected_run.peak), expected_run.line));
          end else begin
            check({run_kind, run_line} == {expected_run.kind, expected_run.line},
                  $sformatf("end marker kind %0d line %0d, expected kind %0d line %0d",
                            run_kind, run_line, expected_run.kind, expected_run.line));
          end
        end
      end

      if (line_scored_pulse) begin
        seen_lines_scored++;
      end
      if (run_overflow_pulse) begin
        seen_overflows++;
      end

      if (record_line_starts && window_valid && window_ready && window_column == 13'd0 && window_scored) begin
        line_start_cycles.push_back(cycle);
      end

      stall = (pixel_valid && !pixel_ready) ? stall + 1 : 0;
      if (stall > longest_stall) begin
        longest_stall = stall;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table read while lines stream
  // --------------------------------------------------------------------------

  bit           background_read = 1'b0;
  logic [255:0] background_word;

  initial begin
    int address;
    forever begin
      wait (background_read);
      repeat ($urandom_range(200)) @(negedge clk);
      address = $urandom_range(63);
      table_read(address, background_word);
      check(background_word == table_model[address], "table read while lines stream");
      background_read = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [255:0] read_back;
  int           length;

  initial begin
    rst                  = 1'b1;
    cfg_recipe           = 3'd0;
    cfg_line_length      = 13'd41;
    cfg_threshold        = 13'd0;
    cfg_k                = 4'd3;
    restart_toggle       = 1'b0;
    constants_toggle     = 1'b0;
    weight_table_request = 1'b0;
    weight_table_write   = 1'b0;
    weight_table_address = 6'd0;
    weight_table_write_data = '0;
    pixel_valid          = 1'b0;
    pixel_value          = 8'd0;
    pixel_first          = 1'b0;
    pixel_flush          = 1'b0;
    run_ready            = 1'b1;
    model_written[0]     = 1'b0;
    model_written[1]     = 1'b0;
    model_number[0]      = 0;
    model_number[1]      = 0;
    model_next_number    = 0;
    model_restart        = 1'b0;
    repeat (60) @(negedge clk);
    rst = 1'b0;
    check(!window_valid && !score_valid && !run_valid && run_queue_free == 6'd32 && !weight_table_acknowledge
          && !line_scored_pulse && !run_overflow_pulse && recipe_active == 3'd0
          && !encode_restart_taken && !encode_constants_taken && pixel_ready,
          "outputs at their reset values");

    // table load and read-back
    for (int recipe = 0; recipe < 8; recipe++) begin
      for (int word = 0; word < 7; word++) begin
        table_write(8 * recipe + word, random_word());
      end
    end
    table_write(7,  constants_word(8, 7, 5, 200, 900));
    table_write(15, constants_word(9, 6, 4, 150, 600));
    table_write(31, constants_word(0, 15, 15, 100, 300));
    for (int recipe = 4; recipe < 8; recipe++) begin
      table_write(8 * recipe + 7, constants_word($urandom_range(6, 10), $urandom_range(5, 9), $urandom_range(3, 7), 200, 900));
    end
    load_identity_recipe(2);
    for (int address = 0; address < 64; address += 9) begin
      table_read(address, read_back);
      check(read_back == table_model[address], $sformatf("table read-back of word %0d", address));
    end
    wait_idle();
    check(recipe_active == 3'd0, "recipe 0 active after reset");

    // a flush before any enable scores nothing
    send_line(1'b1);
    wait_idle();

    // stream with a recipe change inside a line
    restart();
    record_line_starts = 1'b1;
    for (int line = 0; line < 8; line++) begin
      random_line(0, 255);
      if (line == 4) begin
        send_line(1'b0, 20, 1);
      end else begin
        send_line(1'b0);
      end
      if (line == 3) begin
        record_line_starts = 1'b0;
      end
    end
    send_line(1'b1);
    wait_idle();
    check(encode_restart_taken == restart_toggle, "restart taken");
    check(recipe_active == 3'd1, "recipe 1 active after change");
    check(line_start_cycles.size() == 3, $sformatf("%0d line starts recorded", line_start_cycles.size()));
    for (int start = 1; start < line_start_cycles.size(); start++) begin
      check(line_start_cycles[start] - line_start_cycles[start-1] == longint'(41 * SLOT_CYCLES),
            $sformatf("line period %0d cycles, expected %0d",
                      line_start_cycles[start] - line_start_cycles[start-1], 41 * SLOT_CYCLES));
    end

    // new constants for the selected recipe while idle
    table_write(15, constants_word(7, 8, 6, 250, 1200));
    constants_toggle = ~constants_toggle;
    wait_idle();
    check(encode_constants_taken == constants_toggle, "constants copy taken");
    for (int line = 0; line < 4; line++) begin
      random_line(20, 230);
      background_read = line > 0;
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();
    check(!background_read, "table read served between lines");

    // recopy at an enable of constants written without a toggle
    table_write(15, constants_word(8, 6, 5, 180, 1000));
    restart();
    for (int line = 0; line < 3; line++) begin
      random_line(0, 255);
      send_line(1'b0);
    end

    // flushes that score no line or a single line
    send_line(1'b1);
    random_line(0, 255);
    send_line(1'b0);
    send_line(1'b1);
    send_line(1'b1);
    wait_idle();

    // restart between lines, with gaps in the pixel stream
    gaps = 1'b1;
    cfg_recipe = 3'd3;
    for (int line = 0; line < 2; line++) begin
      random_line(0, 255);
      send_line(1'b0);
    end
    wait_idle();
    restart();
    for (int line = 0; line < 4; line++) begin
      random_line(0, 255);
      if (line == 2) begin
        send_line(1'b0, 15, 4, 1'b1);
      end else begin
        send_line(1'b0);
      end
    end
    send_line(1'b1);
    gaps = 1'b0;
    wait_idle();
    check(recipe_active == 3'd4, "recipe 4 active after a change in a paused line");

    // runs of the identity recipe with the run queue held off
    cfg_recipe    = 3'd2;
    cfg_threshold = 13'd100;
    cfg_k         = 4'd1;
    hold_cycles   = 3000;
    ready_mode    = READY_HELD;
    for (int line = 0; line < 10; line++) begin
      spike_line();
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();
    check(longest_stall > 1000, $sformatf("pixel stream held for %0d cycles", longest_stall));

    // densest runs, with the run queue held off
    cfg_k         = 4'd5;
    longest_stall = 0;
    hold_cycles   = 2000;
    ready_mode    = READY_HELD;
    for (int line = 0; line < 6; line++) begin
      comb_line();
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();
    ready_mode = READY_ALWAYS;
    check(longest_stall > 1000, $sformatf("pixel stream held for %0d cycles", longest_stall));

    // every pixel cleaned, then a nine-wide filter
    cfg_k = 4'd0;
    for (int line = 0; line < 3; line++) begin
      random_line(0, 255);
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();
    cfg_k = 4'd9;
    cfg_threshold = 13'd150;
    for (int line = 0; line < 3; line++) begin
      random_line(0, 255);
      for (int x = 10; x < 21; x++) begin
        incoming[x] = 8'd200;
      end
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();

    // run queue held while everything else is idle
    hold_cycles = 2000;
    ready_mode  = READY_HELD;
    cfg_k       = 4'd1;
    for (int line = 0; line < 2; line++) begin
      spike_line();
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();
    ready_mode = READY_ALWAYS;

    // more than 256 runs in a line
    cfg_line_length = 13'd2603;
    cfg_threshold   = 13'd100;
    cfg_k           = 4'd1;
    repeat (4) @(negedge clk);
    for (int line = 0; line < 3; line++) begin
      spike_line();
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();

    // core reset with the table kept, then lines without an enable
    cfg_line_length  = 13'd41;
    cfg_recipe       = 3'd0;
    cfg_threshold    = 13'd0;
    cfg_k            = 4'd3;
    rst              = 1'b1;
    restart_toggle   = 1'b0;
    constants_toggle = 1'b0;
    repeat (60) @(negedge clk);
    rst = 1'b0;
    model_written[0]  = 1'b0;
    model_written[1]  = 1'b0;
    model_number[0]   = 0;
    model_number[1]   = 0;
    model_next_number = 0;
    for (int line = 0; line < 3; line++) begin
      random_line(0, 255);
      send_line(1'b0);
    end
    send_line(1'b1);
    wait_idle();

    check(expected_scores.size() == 0, $sformatf("%0d scores missing", expected_scores.size()));
    check(expected_runs.size() == 0, $sformatf("%0d runs missing", expected_runs.size()));
    check(seen_lines_scored == expected_lines_scored,
          $sformatf("%0d line pulses, expected %0d", seen_lines_scored, expected_lines_scored));
    check(seen_overflows == expected_overflows && expected_overflows > 0,
          $sformatf("%0d overflow pulses, expected %0d", seen_overflows, expected_overflows));
    check(!encode_busy && !row_buffer_busy && !cleanup_busy, "idle at the end");
    check(closed_cycles > 100, $sformatf("encode clock gated for %0d cycles", closed_cycles));

    $display("encoder_tb: MAC_COLUMNS %0d, %0d passed, %0d failed", MAC_COLUMNS, passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $error("encoder_tb: watchdog");
    $finish;
  end

endmodule
