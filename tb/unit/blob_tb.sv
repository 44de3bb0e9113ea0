// ============================================================================
// blob_tb.sv   Unit test of the blob merger against a record model
// ============================================================================

`timescale 1ns / 1ps

module blob_tb;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst;
  logic [15:0]  cfg_height_limit;
  logic         restart_toggle;
  logic         run_valid;
  logic         run_ready;
  logic [1:0]   run_kind;
  logic [12:0]  run_first;
  logic [12:0]  run_last;
  logic [12:0]  run_peak;
  logic [15:0]  run_line;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_last;
  logic         blob_busy;
  logic         blob_restart_taken;
  logic         flush_done_toggle;
  logic         labels_exhausted_pulse;
  logic         split_pulse;
  logic         blobs_discarded_pulse;
  logic [8:0]   blobs_discarded_count;

  always #0.5 clk = ~clk;

  blob_merger dut (
    .clk                    (clk),
    .rst                    (rst),
    .cfg_height_limit       (cfg_height_limit),
    .restart_toggle         (restart_toggle),
    .run_valid              (run_valid),
    .run_ready              (run_ready),
    .run_kind               (run_kind),
    .run_first              (run_first),
    .run_last               (run_last),
    .run_peak               (run_peak),
    .run_line               (run_line),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_data              (desc_data),
    .desc_last              (desc_last),
    .blob_busy              (blob_busy),
    .blob_restart_taken     (blob_restart_taken),
    .flush_done_toggle      (flush_done_toggle),
    .labels_exhausted_pulse (labels_exhausted_pulse),
    .split_pulse            (split_pulse),
    .blobs_discarded_pulse  (blobs_discarded_pulse),
    .blobs_discarded_count  (blobs_discarded_count)
  );

  int passed = 0;
  int failed = 0;

  // ==========================================================================
  // Record model
  // ==========================================================================

  typedef struct {
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int area;
    int peak;
  } record_t;

  typedef struct {
    int first;
    int last;
    int label;
  } stored_run_t;

  int          model_parent [256];
  record_t     model_record [256];
  bit          model_used   [256];
  bit          model_seen   [256];
  bit          model_closed [256];
  stored_run_t model_previous[$];
  stored_run_t model_current[$];

  logic [128:0] expected[$];
  int           expected_exhausted = 0;
  int           expected_splits    = 0;
  int           expected_discarded = 0;
  int           expected_restarts  = 0;
  int           expected_flushes   = 0;

  function automatic int distance(int y, int line);
    return (y - line) & 16'hFFFF;
  endfunction

  function automatic record_t merge(record_t a, record_t b, int y);
    record_t result;
    if (a.area == 0) begin
      return b;
    end
    if (b.area == 0) begin
      return a;
    end
    result.x_min = (a.x_min < b.x_min) ? a.x_min : b.x_min;
    result.x_max = (a.x_max > b.x_max) ? a.x_max : b.x_max;
    result.peak  = (a.peak > b.peak) ? a.peak : b.peak;
    result.area  = (a.area + b.area > 24'hFFFFFF) ? 24'hFFFFFF : a.area + b.area;
    result.y_min = (distance(y, a.y_min) >= distance(y, b.y_min)) ? a.y_min : b.y_min;
    result.y_max = (distance(y, a.y_max) <= distance(y, b.y_max)) ? a.y_max : b.y_max;
    return result;
  endfunction

  function automatic int find_root(int label);
    while (model_parent[label] != label) begin
      label = model_parent[label];
    end
    return label;
  endfunction

  function automatic logic [127:0] descriptor(record_t r, bit split, bit flush);
    logic [127:0] word;
    word          = '0;
    word[12:0]    = r.x_min[12:0];
    word[28:16]   = r.x_max[12:0];
    word[47:32]   = r.y_min[15:0];
    word[63:48]   = r.y_max[15:0];
    word[87:64]   = r.area[23:0];
    word[100:88]  = r.peak[12:0];
    word[104]     = split;
    word[105]     = flush;
    return word;
  endfunction

  function automatic void model_clear();
    for (int label = 0; label < 256; label++) begin
      model_used[label]   = 1'b0;
      model_seen[label]   = 1'b0;
      model_closed[label] = 1'b0;
      model_parent[label] = label;
    end
    model_previous.delete();
    model_current.delete();
  endfunction

  function automatic void model_run(int first, int last, int peak, int y);
    int      roots[$];
    int      label;
    record_t run;
    run.x_min = first;
    run.x_max = last;
    run.y_min = y;
    run.y_max = y;
    run.area  = last - first + 1;
    run.peak  = peak;

    foreach (model_previous[i]) begin
      if (model_previous[i].first <= last + 1 && model_previous[i].last + 1 >= first) begin
        int root;
        root = find_root(model_previous[i].label);
        if (!(root inside {roots})) begin
          roots.push_back(root);
        end
      end
    end

    if (roots.size() == 0) begin
      label = -1;
      for (int candidate = 255; candidate >= 0; candidate--) begin
        if (!model_used[candidate]) begin
          label = candidate;
        end
      end
      if (label < 0) begin
        expected_exhausted++;
        return;
      end
      model_used[label]   = 1'b1;
      model_parent[label] = label;
      model_record[label] = run;
    end else begin
      label = roots[0];
      for (int k = 1; k < roots.size(); k++) begin
        model_parent[roots[k]] = label;
        model_record[label]    = merge(model_record[label], model_record[roots[k]], y);
      end
      model_record[label] = merge(model_record[label], run, y);
    end
    model_current.push_back('{first, last, label});
    model_seen[label] = 1'b1;
  endfunction

  function automatic void emit_packet(logic [127:0] words[$]);
    foreach (words[i]) begin
      expected.push_back({i == words.size() - 1, words[i]});
    end
  endfunction

  function automatic void model_line_end(int y, int height_limit);
    logic [127:0] words[$];

    // close
    foreach (model_previous[i]) begin
      int root;
      root = find_root(model_previous[i].label);
      if (!model_seen[root] && !model_closed[root]) begin
        model_closed[root] = 1'b1;
        if (model_record[root].area != 0) begin
          words.push_back(descriptor(model_record[root], 1'b0, 1'b0));
        end
      end
    end

    // rewrite and split
    foreach (model_current[i]) begin
      int root;
      root = find_root(model_current[i].label);
      model_current[i].label = root;
      if (height_limit != 0 && model_record[root].area != 0
          && ((y - model_record[root].y_min + 1) & 16'hFFFF) >= height_limit) begin
        words.push_back(descriptor(model_record[root], 1'b1, 1'b0));
        model_record[root].area = 0;
        expected_splits++;
      end
    end

    // free
    for (int label = 0; label < 256; label++) begin
      if (model_used[label] && (model_closed[label] || model_parent[label] != label)) begin
        model_used[label]   = 1'b0;
        model_parent[label] = label;
      end
      model_seen[label]   = 1'b0;
      model_closed[label] = 1'b0;
    end

    model_previous = model_current;
    model_current.delete();
    emit_packet(words);
  endfunction

  function automatic void model_flush();
    logic [127:0] words[$];
    foreach (model_previous[i]) begin
      int root;
      root = find_root(model_previous[i].label);
      if (!model_closed[root]) begin
        model_closed[root] = 1'b1;
        if (model_record[root].area != 0) begin
          words.push_back(descriptor(model_record[root], 1'b0, 1'b1));
        end
      end
    end
    model_clear();
    emit_packet(words);
    expected_flushes++;
  endfunction

  function automatic int model_open_blobs();
    int count;
    count = 0;
    for (int label = 0; label < 256; label++) begin
      if (model_used[label] && model_parent[label] == label) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Run stream driver
  // ==========================================================================

  typedef struct {
    logic [1:0]  kind;
    logic [12:0] first;
    logic [12:0] last;
    logic [12:0] peak;
    logic [15:0] line;
  } entry_t;

  entry_t pending[$];
  bit     shown         = 1'b0;
  int     valid_percent = 100;
  int     ready_percent = 100;
  int     height_limit  = 0;
  int     line_number   = 0;

  always @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      shown = 1'b0;
    end else begin
      if (run_valid && run_ready) begin
        void'(pending.pop_front());
        shown = 1'b0;
      end
      if (pending.size() > 0 && (shown || $urandom_range(99) < valid_percent)) begin
        run_valid <= 1'b1;
        run_kind  <= pending[0].kind;
        run_first <= pending[0].first;
        run_last  <= pending[0].last;
        run_peak  <= pending[0].peak;
        run_line  <= pending[0].line;
        shown = 1'b1;
      end else begin
        run_valid <= 1'b0;
      end
    end
  end

  function automatic void send_run(int first, int last, int peak);
    pending.push_back('{2'd0, first[12:0], last[12:0], peak[12:0], line_number[15:0]});
    model_run(first, last, peak, line_number);
  endfunction

  function automatic void send_line_end();
    pending.push_back('{2'd1, 13'd0, 13'd0, 13'd0, line_number[15:0]});
    model_line_end(line_number, height_limit);
    line_number = (line_number + 1) & 16'hFFFF;
  endfunction

  function automatic void send_flush();
    pending.push_back('{2'd2, 13'd0, 13'd0, 13'd0, line_number[15:0]});
    model_flush();
  endfunction

  function automatic int random_peak();
    return $signed(13'($urandom_range(8191)));
  endfunction

  // one line from a row of '#' and '.'
  function automatic void send_mask(string row);
    int first;
    first = -1;
    for (int column = 0; column <= row.len(); column++) begin
      bit set;
      set = (column < row.len()) && (row[column] == "#");
      if (set && first < 0) begin
        first = column;
      end
      if (!set && first >= 0) begin
        send_run(first, column - 1, random_peak());
        first = -1;
      end
    end
    send_line_end();
  endfunction

  // ==========================================================================
  // Descriptor monitor and event counters
  // ==========================================================================

  int observed_exhausted = 0;
  int observed_splits    = 0;
  int observed_discarded = 0;
  int observed_restarts  = 0;
  int observed_flushes   = 0;
  int descriptors_seen   = 0;
  logic previous_flush_done = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (desc_valid && desc_ready) begin
        descriptors_seen++;
        if (expected.size() == 0) begin
          failed++;
          $error("unexpected descriptor %h last %0d", desc_data, desc_last);
        end else begin
          logic [128:0] want;
          want = expected.pop_front();
          if ({desc_last, desc_data} === want) begin
            passed++;
          end else begin
            failed++;
            $error("descriptor %0d: got last %0d %h, expected last %0d %h",
                   descriptors_seen, desc_last, desc_data, want[128], want[127:0]);
          end
        end
      end
      observed_exhausted += labels_exhausted_pulse;
      observed_splits    += split_pulse;
      if (blobs_discarded_pulse) begin
        observed_restarts++;
        observed_discarded += blobs_discarded_count;
      end
      if (flush_done_toggle != previous_flush_done) begin
        observed_flushes++;
      end
      previous_flush_done = flush_done_toggle;
    end
    desc_ready <= $urandom_range(99) < ready_percent;
  end

  // valid held until taken
  logic         held_valid = 1'b0;
  logic [128:0] held_word;

  always @(posedge clk) begin
    if (!rst && held_valid && !(desc_valid && {desc_last, desc_data} === held_word)) begin
      failed++;
      $error("desc_valid or its data changed before the transfer");
    end
    held_valid <= desc_valid && !desc_ready;
    held_word  <= {desc_last, desc_data};
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // Every expected descriptor has arrived once the merger is idle, unless
  // the port is held off.
  task automatic wait_idle();
    int quiet;
    int cycles;
    quiet  = 0;
    cycles = 0;
    while (quiet < 4) begin
      @(posedge clk);
      cycles++;
      if (pending.size() == 0 && !run_valid && !blob_busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles == 400000) begin
        failed++;
        $error("merger still busy after %0d cycles", cycles);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
    if (ready_percent > 0) begin
      check_count("descriptors outstanding at idle", expected.size(), 0);
    end
  endtask

  task automatic restart();
    wait_idle();
    expected_discarded += model_open_blobs();
    expected_restarts++;
    model_clear();
    line_number = 0;
    restart_toggle <= !restart_toggle;
    repeat (2) @(posedge clk);
    while (blob_restart_taken != restart_toggle) begin
      @(posedge clk);
    end
    wait_idle();
  endtask

  task automatic set_height_limit(int limit);
    wait_idle();
    height_limit     = limit;
    cfg_height_limit <= 16'(limit);
    @(posedge clk);
  endtask

  task automatic check_count(string name, int observed, int wanted);
    if (observed == wanted) begin
      passed++;
    end else begin
      failed++;
      $error("%s: observed %0d, expected %0d", name, observed, wanted);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Two roots are joined into a third in one line, so the last run's lookup
  // follows two parent steps.
  task automatic case_chained_union();
    line_number = 100;
    send_mask("......#########################..");
    send_mask("......###.........###.......###..");
    send_mask("###...###...###...###.......###..");
    send_mask("########...#########.......#####.");
    send_mask("#.........#.........#.........#..");
    send_mask("................................");
    send_mask("....####....####......##.##.....");
    send_mask("#...#..#.##.#..#......##.##..#..");
    send_mask("##########..######....#######.##");
    send_mask("................................");
    send_flush();
  endtask

  // A widened leg of a comb takes two spots and the comb in one run.
  task automatic case_comb();
    line_number = 2000;
    send_mask("#########################");
    send_mask("#.......#.......#.......#");
    send_mask("#....#..#..#....#.......#");
    send_mask("#...#########...#.......#");
    send_mask("#.......#.......#.......#");
    send_mask("#.#.#.#.#.#.#.#.#.#.#.#.#");
    send_mask("#########################");
    send_mask(".........................");
    send_flush();
  endtask

  // Two lines of 256 separate runs need 512 labels.
  task automatic case_label_exhaustion();
    line_number = 300;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 256; k++) begin
        send_run(2 * k + 1000 * pass, 2 * k + 1000 * pass, random_peak());
      end
      send_line_end();
    end
    send_line_end();
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 256; k++) begin
        send_run(3 * k + 7, 3 * k + 7 + pass, random_peak());
      end
      send_line_end();
    end
    for (int k = 0; k < 200; k++) begin
      send_run(4000 + 2 * k, 4000 + 2 * k, random_peak());
    end
    send_line_end();
    send_flush();

    // part of a line gets labels while the previous line still holds some
    for (int k = 0; k < 150; k++) begin
      send_run(4 * k, 4 * k + 1, random_peak());
    end
    send_line_end();
    for (int k = 0; k < 10; k++) begin
      send_run(4 * k, 4 * k, random_peak());
    end
    for (int k = 0; k < 200; k++) begin
      send_run(1000 + 3 * k, 1000 + 3 * k, random_peak());
    end
    send_line_end();
    send_line_end();
    send_flush();
  endtask

  // A long scratch takes a side spot every second line, from the left and
  // from the right by turns, across the wrap of the line number.
  task automatic case_long_scratch();
    line_number = 65536 - 300;
    for (int k = 0; k < 600; k++) begin
      if (k % 4 == 1) begin
        send_run(95, 97, random_peak());
        send_run(100, 103, random_peak());
      end else if (k % 4 == 2) begin
        send_run(95, 103, random_peak());
      end else if (k % 4 == 3) begin
        send_run(100, 103, random_peak());
        send_run(107, 109, random_peak());
      end else begin
        send_run(100, 109, random_peak());
      end
      send_line_end();
    end
    send_line_end();
    send_flush();
  endtask

  // A blob taller than the height limit is cut into pieces that continue.
  task automatic case_height_split();
    set_height_limit(7);
    line_number = 65530;
    for (int k = 0; k < 30; k++) begin
      send_run(10, 12, random_peak());
      if (k > 4 && k < 20) begin
        send_run(20, 22 + k % 3, random_peak());
      end
      send_line_end();
    end
    send_mask("............................");
    set_height_limit(1);
    send_mask("....###....###");
    send_mask("....###.....##");
    send_mask("..............");
    set_height_limit(0);
  endtask

  // A full-width run every line saturates the area.
  task automatic case_area_saturation();
    line_number = 0;
    for (int k = 0; k < 2100; k++) begin
      send_run(0, 7999, random_peak());
      send_line_end();
    end
    send_flush();
  endtask

  // Flushes with nothing open and a flush right after a flush.
  task automatic case_flush_alone();
    send_flush();
    send_mask("..##..##");
    send_flush();
    send_flush();
  endtask

  // Random masks with shapes that grow, split and join.
  task automatic case_random(int lines, int width, int density);
    bit row[];
    bit next[];
    row  = new[width];
    next = new[width];
    for (int k = 0; k < lines; k++) begin
      string text;
      text = "";
      for (int column = 0; column < width; column++) begin
        int neighbours;
        neighbours = row[column];
        if (column > 0) begin
          neighbours += row[column - 1];
        end
        if (column < width - 1) begin
          neighbours += row[column + 1];
        end
        next[column] = (neighbours > 0) ? ($urandom_range(99) < 70) : ($urandom_range(999) < density);
      end
      row = next;
      for (int column = 0; column < width; column++) begin
        text = {text, row[column] ? "#" : "."};
      end
      send_mask(text);
      if ($urandom_range(99) < 3) begin
        send_flush();
      end
    end
    send_flush();
  endtask

  // Restart with blobs open in the middle of a line.
  task automatic case_restart();
    line_number = 40;
    send_mask("..###...###...###");
    send_mask("..#######.....###");
    send_run(2, 4, random_peak());
    send_run(20, 22, random_peak());
    restart();
    send_mask("..###...###...###");
    send_mask("..###.........###");
    restart();
    restart();
    send_mask("####");
    send_flush();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst              = 1'b1;
    restart_toggle   = 1'b0;
    cfg_height_limit = 16'd0;
    run_valid        = 1'b0;
    desc_ready       = 1'b0;
    model_clear();
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    case_chained_union();
    wait_idle();
    case_comb();
    wait_idle();
    case_label_exhaustion();
    wait_idle();

    ready_percent = 40;
    valid_percent = 60;
    case_long_scratch();
    case_height_split();
    wait_idle();

    ready_percent = 100;
    valid_percent = 100;
    case_area_saturation();
    case_flush_alone();
    wait_idle();

    ready_percent = 70;
    valid_percent = 80;
    set_height_limit(12);
    case_random(400, 96, 30);
    set_height_limit(0);
    case_random(300, 160, 60);
    wait_idle();

    ready_percent = 50;
    case_restart();
    wait_idle();

    // ready held low across a line end
    ready_percent = 0;
    send_mask("##..##..##");
    send_mask("..........");
    repeat (200) @(posedge clk);
    check_count("descriptors while ready is low", expected.size(), 3);
    ready_percent = 100;
    wait_idle();

    check_count("descriptors left", expected.size(), 0);
    check_count("labels exhausted", observed_exhausted, expected_exhausted);
    check_count("splits", observed_splits, expected_splits);
    check_count("restarts", observed_restarts, expected_restarts);
    check_count("blobs discarded", observed_discarded, expected_discarded);
    check_count("flushes done", observed_flushes, expected_flushes);
    check_count("restart taken", blob_restart_taken, restart_toggle);

    $display("blob_tb: %0d descriptors, %0d exhausted, %0d splits, %0d discarded",
             descriptors_seen, observed_exhausted, observed_splits, observed_discarded);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
