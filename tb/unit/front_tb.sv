// ============================================================================
// front_tb.sv   Unit test of the camera input, correction and stitching
// ============================================================================

`timescale 1ns / 1ps

module front_tb;

  // ==========================================================================
  // Clocks, resets and front clock gate
  // ==========================================================================

  logic       core_clk       = 1'b0;
  logic       px_clk         = 1'b0;
  logic       gate_open      = 1'b1;
  logic       front_clk;
  logic [3:0] rx_rst         = 4'b1111;
  logic       fifo_write_rst = 1'b1;
  logic       fifo_read_rst  = 1'b1;
  logic       front_rst      = 1'b1;

  always #0.5 core_clk = ~core_clk;
  always #4   px_clk   = ~px_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [31:0]       cam_data  [4];
  logic [3:0]        cam_valid = 4'b0000;
  logic [3:0]        cam_sol   = 4'b0000;
  logic [3:0]        cam_eol   = 4'b0000;
  logic [3:0]        cam_ready;
  logic [5:0]        write_free   [4];
  logic [3:0]        write_enable;
  logic [45:0]       write_word   [4];

  logic [3:0]        fifo_not_empty;
  logic [3:0]        fifo_read_request;
  logic [3:0]        fifo_read_valid;
  logic [3:0][45:0]  fifo_read_data;

  logic              cfg_enable      = 1'b0;
  logic [7:0]        cfg_overlap_0   = 8'd64;
  logic [7:0]        cfg_overlap_1   = 8'd64;
  logic [7:0]        cfg_overlap_2   = 8'd64;
  logic [12:0]       cfg_line_length = 13'd8000;
  logic              restart_toggle  = 1'b0;
  logic              flush_toggle    = 1'b0;

  logic              correct_enable;
  logic [1:0]        correct_camera;
  logic [10:0]       correct_index;
  logic [7:0]        correct_raw;
  logic [7:0]        corrected_value;

  logic              ffc_table_request    = 1'b0;
  logic              ffc_table_write      = 1'b0;
  logic [9:0]        ffc_table_address    = 10'd0;
  logic [127:0]      ffc_table_write_data = 128'd0;
  logic              ffc_table_acknowledge;
  logic [127:0]      ffc_table_read_data;

  logic              pixel_valid;
  logic              pixel_ready = 1'b0;
  logic [7:0]        pixel_value;
  logic              pixel_first;
  logic              pixel_flush;
  logic              front_busy;
  logic              front_active;
  logic              front_restart_taken;
  logic              front_flush_taken;
  logic              lines_discarded_pulse;
  logic [3:0]        framing_error_pulse;

  for (genvar c = 0; c < 4; c++) begin : g_camera
    initial cam_data[c] = 32'd0;

    cam_rx u_cam_rx (
      .clk          (px_clk),
      .rst          (rx_rst[c]),
      .fifo_rst     (fifo_write_rst),
      .cam_data     (cam_data[c]),
      .cam_valid    (cam_valid[c]),
      .cam_sol      (cam_sol[c]),
      .cam_eol      (cam_eol[c]),
      .cam_ready    (cam_ready[c]),
      .write_free   (write_free[c]),
      .write_enable (write_enable[c]),
      .write_word   (write_word[c])
    );

    cam_fifo u_cam_fifo (
      .write_clk      (px_clk),
      .write_rst      (fifo_write_rst),
      .write_enable   (write_enable[c]),
      .write_word     (write_word[c]),
      .write_free     (write_free[c]),
      .clk            (core_clk),
      .read_clk       (front_clk),
      .read_rst       (fifo_read_rst),
      .fifo_not_empty (fifo_not_empty[c]),
      .read_request   (fifo_read_request[c]),
      .read_valid     (fifo_read_valid[c]),
      .read_data      (fifo_read_data[c])
    );
  end

  ffc u_ffc (
    .clk                   (front_clk),
    .rst                   (front_rst),
    .correct_enable        (correct_enable),
    .correct_camera        (correct_camera),
    .correct_index         (correct_index),
    .correct_raw           (correct_raw),
    .corrected_value       (corrected_value),
    .ffc_table_request     (ffc_table_request),
    .ffc_table_write       (ffc_table_write),
    .ffc_table_address     (ffc_table_address),
    .ffc_table_write_data  (ffc_table_write_data),
    .ffc_table_acknowledge (ffc_table_acknowledge),
    .ffc_table_read_data   (ffc_table_read_data)
  );

  stitcher u_stitcher (
    .clk                   (front_clk),
    .rst                   (front_rst),
    .cfg_enable            (cfg_enable),
    .cfg_overlap_0         (cfg_overlap_0),
    .cfg_overlap_1         (cfg_overlap_1),
    .cfg_overlap_2         (cfg_overlap_2),
    .cfg_line_length       (cfg_line_length),
    .restart_toggle        (restart_toggle),
    .flush_toggle          (flush_toggle),
    .fifo_rst              (fifo_read_rst),
    .fifo_not_empty        (fifo_not_empty),
    .fifo_read_request     (fifo_read_request),
    .fifo_read_valid       (fifo_read_valid),
    .fifo_read_data        (fifo_read_data),
    .correct_enable        (correct_enable),
    .correct_camera        (correct_camera),
    .correct_index         (correct_index),
    .correct_raw           (correct_raw),
    .corrected_value       (corrected_value),
    .pixel_valid           (pixel_valid),
    .pixel_ready           (pixel_ready),
    .pixel_value           (pixel_value),
    .pixel_first           (pixel_first),
    .pixel_flush           (pixel_flush),
    .front_busy            (front_busy),
    .front_active          (front_active),
    .front_restart_taken   (front_restart_taken),
    .front_flush_taken     (front_flush_taken),
    .lines_discarded_pulse (lines_discarded_pulse),
    .framing_error_pulse   (framing_error_pulse)
  );

  // The front gate closes after idle_limit idle cycles, 16 unless given, and
  // opens one cycle after a wake request. That is later than the idle
  // control opens it, and shows that the front end needs no early edge. A
  // limit of 1 checks that front_busy covers the work in flight.
  logic wake;
  int   idle_limit    = 16;
  int   idle_cycles   = 0;
  int   closed_cycles = 0;

  initial begin
    void'($value$plusargs("idle_limit=%d", idle_limit));
  end

  assign wake = front_rst
             || fifo_not_empty != 4'b0000
             || front_busy
             || flush_toggle != front_flush_taken
             || restart_toggle != front_restart_taken
             || ffc_table_request != ffc_table_acknowledge;

  always @(posedge core_clk) begin
    if (wake) begin
      idle_cycles <= 0;
    end else if (idle_cycles < idle_limit) begin
      idle_cycles <= idle_cycles + 1;
    end
    if (!gate_open) begin
      closed_cycles <= closed_cycles + 1;
    end
  end

  always @(negedge core_clk) begin
    gate_open <= idle_cycles < idle_limit;
  end

  assign front_clk = core_clk & gate_open;

  // ==========================================================================
  // Model
  // ==========================================================================

  localparam int SHAPE_NORMAL    = 0;
  localparam int SHAPE_EARLY_EOL = 1;
  localparam int SHAPE_CUT       = 2;
  localparam int SHAPE_NO_EOL    = 3;
  localparam int SHAPE_PAUSE     = 4;

  class camera_line;
    int           tag;
    bit           error;
    byte unsigned pixel [2048];
  endclass

  class expected_line;
    bit         flush;
    bit         lenient;
    camera_line source [4];
    int         overlap [3];
    int         length;
  endclass

  camera_line   received [4][$];
  camera_line   sending  [4];
  expected_line expected [$];
  int           tag_count [4];
  int           beat_count [4];
  bit           fifo_reset_active = 1'b1;
  bit           reset_at_sol      = 1'b0;
  logic [127:0] table_word [4][256];

  int passed = 0;
  int failed = 0;
  int expected_discards = 0;
  int observed_discards = 0;
  int expected_errors [4];
  int observed_errors [4];
  int lines_checked = 0;
  int flush_lines = 0;
  int lenient_lines = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endfunction

  function automatic void clear_received();
    for (int c = 0; c < 4; c++) begin
      received[c].delete();
      sending[c] = null;
    end
  endfunction

  function automatic int correct_pixel(int c, int p, int raw);
    logic [127:0] word;
    int           dark;
    int           gain;
    int           value;
    word  = table_word[c][p / 8];
    dark  = int'(word[16 * (p % 8) +: 8]);
    gain  = int'(word[16 * (p % 8) + 8 +: 8]);
    value = ((raw - dark) * gain + 64) >>> 7;
    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  function automatic int segment_end(expected_line line, int c);
    if (c == 3) begin
      return 2048;
    end
    return 2048 - line.overlap[c] + (line.overlap[c] - 8) / 2;
  endfunction

  function automatic void stitch(expected_line line, ref int pixels[$]);
    int v [4][2048];
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2048; p++) begin
        v[c][p] = correct_pixel(c, p, int'(line.source[c].pixel[p]));
      end
    end
    pixels.delete();
    for (int p = 0; p < segment_end(line, 0); p++) begin
      pixels.push_back(v[0][p]);
    end
    for (int s = 0; s < 3; s++) begin
      int overlap;
      int half;
      overlap = line.overlap[s];
      half    = (overlap - 8) / 2;
      for (int j = 0; j < 8; j++) begin
        pixels.push_back((v[s][2048 - overlap + half + j] * (15 - 2 * j) + v[s+1][half + j] * (2 * j + 1) + 8) >> 4);
      end
      for (int p = half + 8; p < segment_end(line, s + 1); p++) begin
        pixels.push_back(v[s+1][p]);
      end
    end
    while (pixels.size() > line.length) begin
      void'(pixels.pop_back());
    end
  endfunction

  // Line alignment by tags, run when the stitcher starts a line
  function automatic void model_start_line();
    expected_line line;
    forever begin
      int lead;
      int target;
      bit mismatch [4];
      bit any;
      for (int c = 0; c < 4; c++) begin
        if (received[c].size() == 0) begin
          check(1'b0, $sformatf("line started without a line of camera %0d", c));
          return;
        end
      end
      lead = 0;
      for (int c = 1; c < 4; c++) begin
        int distance;
        distance = (received[c][0].tag - received[0][0].tag) & 7;
        if (distance >= 1 && distance <= 3 && distance > lead) begin
          lead = distance;
        end
      end
      target = (received[0][0].tag + lead) & 7;
      any    = 1'b0;
      for (int c = 0; c < 4; c++) begin
        mismatch[c] = received[c][0].tag != target;
        any         = any | mismatch[c];
      end
      if (!any) begin
        break;
      end
      for (int c = 0; c < 4; c++) begin
        if (mismatch[c]) begin
          if (received[c][0].error) begin
            expected_errors[c]++;
          end
          void'(received[c].pop_front());
          expected_discards++;
        end
      end
    end
    line = new();
    for (int c = 0; c < 4; c++) begin
      line.source[c] = received[c].pop_front();
      if (line.source[c].error) begin
        expected_errors[c]++;
      end
    end
    line.flush      = 1'b0;
    line.lenient    = 1'b0;
    line.overlap[0] = int'(cfg_overlap_0);
    line.overlap[1] = int'(cfg_overlap_1);
    line.overlap[2] = int'(cfg_overlap_2);
    line.length     = int'(cfg_line_length);
    expected.push_back(line);
  endfunction

  function automatic void model_start_flush();
    expected_line line;
    line         = new();
    line.flush   = 1'b1;
    line.lenient = 1'b0;
    line.length  = int'(cfg_line_length);
    expected.push_back(line);
  endfunction

  always @(posedge front_clk) begin
    if (!front_rst) begin
      if (u_stitcher.start_line) begin
        model_start_line();
      end
      if (u_stitcher.start_flush) begin
        model_start_flush();
      end
      if (u_stitcher.state == 2'd2 && fifo_read_rst && expected.size() > 0) begin
        expected[expected.size() - 1].lenient = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  int collected_value [$];
  bit collected_flush [$];

  function automatic void check_line(expected_line line);
    int  pixels [$];
    int  wrong;
    int  first_wrong;
    bit  zero_tail;

    wrong       = 0;
    first_wrong = -1;
    if (line.flush) begin
      flush_lines++;
      // The flag comes with the first entry, the line start that carries it
      foreach (collected_value[i]) begin
        if (collected_value[i] != 0 || collected_flush[i] != (i == 0)) begin
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("flush line has %0d entries that are not zeros flagged at the first", wrong));
      return;
    end

    stitch(line, pixels);
    foreach (collected_value[i]) begin
      if (collected_flush[i]) begin
        wrong++;
      end else if (collected_value[i] != pixels[i]) begin
        if (first_wrong < 0) begin
          first_wrong = i;
        end
        if (!line.lenient && wrong < 4) begin
          $display("  pixel %0d: got %0d, expected %0d", i, collected_value[i], pixels[i]);
        end
        wrong++;
      end
    end

    if (line.lenient) begin
      // The entries match up to the first difference and are zero from there.
      lenient_lines++;
      zero_tail = 1'b1;
      foreach (collected_flush[i]) begin
        if (collected_flush[i]) begin
          zero_tail = 1'b0;
        end
      end
      if (first_wrong >= 0) begin
        for (int i = first_wrong; i < collected_value.size(); i++) begin
          if (collected_value[i] != 0 || collected_flush[i]) begin
            zero_tail = 1'b0;
          end
        end
      end
      check(zero_tail && collected_value[collected_value.size() - 1] == 0,
            "line completed after a FIFO reset does not end in zero entries");
    end else begin
      lines_checked++;
      check(wrong == 0, $sformatf("stitched line has %0d wrong entries", wrong));
    end
  endfunction

  always @(posedge core_clk) begin
    if (front_rst) begin
      collected_value.delete();
      collected_flush.delete();
    end else if (pixel_valid && pixel_ready) begin
      if (pixel_first && collected_value.size() != 0) begin
        check(1'b0, "line start before the previous line ended");
        collected_value.delete();
        collected_flush.delete();
      end
      if (!pixel_first && collected_value.size() == 0) begin
        check(1'b0, "entry outside a line");
      end
      collected_value.push_back(int'(pixel_value));
      collected_flush.push_back(pixel_flush);
      if (expected.size() == 0) begin
        check(1'b0, "entry with no line expected");
        collected_value.delete();
        collected_flush.delete();
      end else if (collected_value.size() == expected[0].length) begin
        check_line(expected.pop_front());
        collected_value.delete();
        collected_flush.delete();
      end
    end
  end

  // A restart is taken only with nothing of an older line left.
  logic restart_taken_seen = 1'b0;

  always @(posedge core_clk) begin
    if (front_rst) begin
      restart_taken_seen <= 1'b0;
    end else if (front_restart_taken != restart_taken_seen) begin
      restart_taken_seen <= front_restart_taken;
      if (front_active || pixel_valid) begin
        check(1'b0, "restart taken while a line is in the front end");
      end
    end
  end

  // status while entries are queued or a line is read
  always @(posedge core_clk) begin
    if (!front_rst && (pixel_valid || u_stitcher.state == 2'd2) && !(front_active && front_busy)) begin
      check(1'b0, "front_active or front_busy low during a line");
    end
  end

  // encoder stand-in, fast or at about one pixel in five
  int ready_percent = 70;

  always @(posedge core_clk) begin
    pixel_ready <= $urandom_range(99) < ready_percent;
  end

  // no FIFO holds more than 32 words
  for (genvar c = 0; c < 4; c++) begin : g_fill_check
    always @(posedge px_clk) begin
      if (!fifo_write_rst && !fifo_read_rst
          && 6'(g_camera[c].u_cam_fifo.write_pointer - g_camera[c].u_cam_fifo.read_pointer) > 6'd32) begin
        check(1'b0, $sformatf("FIFO %0d holds more than 32 words", c));
      end
    end
  end

  always @(posedge core_clk) begin
    if (!front_rst) begin
      if (lines_discarded_pulse) begin
        observed_discards++;
      end
      for (int c = 0; c < 4; c++) begin
        if (framing_error_pulse[c]) begin
          observed_errors[c]++;
        end
      end
    end
  end

  // ==========================================================================
  // Cameras
  // ==========================================================================

  // Beats are driven and ready is sampled at the falling edge, where
  // nothing in the receiver changes.
  int gap_percent = 10;

  task automatic send_beat(int c, int index, logic [31:0] data, bit sol, bit eol);
    if ($urandom_range(99) < gap_percent) begin
      @(negedge px_clk);
    end
    cam_valid[c] = 1'b1;
    cam_data[c]  = data;
    cam_sol[c]   = sol;
    cam_eol[c]   = eol;
    while (!cam_ready[c]) begin
      @(negedge px_clk);
    end
    // the FIFO reset starts in the cycle in which this sol is registered
    if (sol && reset_at_sol) begin
      fifo_write_rst    = 1'b1;
      fifo_reset_active = 1'b1;
      reset_at_sol      = 1'b0;
    end
    @(negedge px_clk);
    cam_valid[c] = 1'b0;

    beat_count[c]++;
    if (sol) begin
      tag_count[c] = tag_count[c] + 1;
      if (fifo_reset_active) begin
        sending[c] = null;
      end else begin
        sending[c]     = new();
        sending[c].tag = tag_count[c] & 7;
        received[c].push_back(sending[c]);
      end
    end
    if (sending[c] != null && index < 512) begin
      for (int j = 0; j < 4; j++) begin
        sending[c].pixel[4 * index + j] = data[8 * j +: 8];
      end
    end
  endtask

  task automatic send_line(int c, int shape, int position);
    int last;
    case (shape)
      SHAPE_EARLY_EOL : last = position + 3;
      SHAPE_CUT       : last = position - 1;
      SHAPE_NO_EOL    : last = 514;
      default         : last = 511;
    endcase
    @(negedge px_clk);
    for (int b = 0; b <= last; b++) begin
      // beats after an early eol and before the next sol are dropped
      if (shape == SHAPE_EARLY_EOL && b > position) begin
        send_beat(c, 512, $urandom, 1'b0, 1'b0);
        continue;
      end
      send_beat(c, b, $urandom, b == 0,
                ((shape == SHAPE_NORMAL || shape == SHAPE_PAUSE) && b == 511)
                || (shape == SHAPE_EARLY_EOL && b == position));
      if (b == 0 && sending[c] != null) begin
        sending[c].error = shape != SHAPE_NORMAL && shape != SHAPE_PAUSE;
      end
      if (b == 0 && shape == SHAPE_PAUSE) begin
        repeat (position) @(negedge px_clk);
      end
    end
  endtask

  // One driver process a camera, fed by a queue of line shapes
  int line_shape    [4][$];
  int line_position [4][$];
  bit driver_busy   [4];

  for (genvar c = 0; c < 4; c++) begin : g_driver
    initial begin
      driver_busy[c] = 1'b0;
      forever begin
        wait (line_shape[c].size() != 0);
        driver_busy[c] = 1'b1;
        send_line(c, line_shape[c][0], line_position[c][0]);
        void'(line_shape[c].pop_front());
        void'(line_position[c].pop_front());
        driver_busy[c] = 1'b0;
      end
    end
  end

  function automatic void queue_line(int c, int shape, int position);
    line_shape[c].push_back(shape);
    line_position[c].push_back(position);
  endfunction

  function automatic void queue_lines(int count);
    for (int n = 0; n < count; n++) begin
      for (int c = 0; c < 4; c++) begin
        queue_line(c, SHAPE_NORMAL, 0);
      end
    end
  endfunction

  task automatic wait_cameras();
    for (int c = 0; c < 4; c++) begin
      wait (line_shape[c].size() == 0 && !driver_busy[c]);
    end
  endtask

  task automatic send_lines(int count);
    queue_lines(count);
    wait_cameras();
  endtask

  // Sends on each camera as many lines as line alignment consumes for the
  // given number of stitched lines, from the tags that the receivers hold.
  task automatic send_aligned_lines(int stitched);
    int tag   [4];
    int count [4];
    int done;
    for (int c = 0; c < 4; c++) begin
      tag[c]   = tag_count[c] + 1;
      count[c] = 0;
    end
    done = 0;
    while (done < stitched) begin
      int lead;
      int target;
      bit any;
      lead = 0;
      for (int c = 1; c < 4; c++) begin
        int distance;
        distance = (tag[c] - tag[0]) & 7;
        if (distance >= 1 && distance <= 3 && distance > lead) begin
          lead = distance;
        end
      end
      target = (tag[0] + lead) & 7;
      any    = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if ((tag[c] & 7) != target) begin
          any = 1'b1;
          tag[c]++;
          count[c]++;
        end
      end
      if (!any) begin
        for (int c = 0; c < 4; c++) begin
          tag[c]++;
          count[c]++;
        end
        done++;
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < count[c]; n++) begin
        queue_line(c, SHAPE_NORMAL, 0);
      end
    end
    wait_cameras();
  endtask

  // ==========================================================================
  // Register bank stand-in
  // ==========================================================================

  task automatic table_access(bit write, int c, int w, logic [127:0] data, output logic [127:0] read_data);
    @(negedge core_clk);
    ffc_table_request    = 1'b1;
    ffc_table_write      = write;
    ffc_table_address    = {c[1:0], w[7:0]};
    ffc_table_write_data = data;
    do begin
      @(negedge core_clk);
    end while (!ffc_table_acknowledge);
    read_data         = ffc_table_read_data;
    ffc_table_request = 1'b0;
    do begin
      @(negedge core_clk);
    end while (ffc_table_acknowledge);
  endtask

  task automatic load_tables(bit identity);
    logic [127:0] word;
    logic [127:0] read_data;
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 256; w++) begin
        for (int j = 0; j < 8; j++) begin
          if (identity) begin
            word[16 * j +: 16] = {8'd128, 8'd0};
          end else begin
            word[16 * j +: 8]     = 8'($urandom_range(40));
            word[16 * j + 8 +: 8] = 8'($urandom_range(90, 230));
          end
        end
        table_word[c][w] = word;
        table_access(1'b1, c, w, word, read_data);
      end
    end
    for (int c = 0; c < 4; c++) begin
      int w;
      w = $urandom_range(255);
      table_access(1'b0, c, w, 128'd0, read_data);
      check(read_data == table_word[c][w], $sformatf("table %0d word %0d read back wrong", c, w));
    end
  endtask

  task automatic set_overlaps(int o0, int o1, int o2);
    int length;
    length = 8192 - o0 - o1 - o2;
    @(negedge core_clk);
    cfg_overlap_0   = 8'(o0);
    cfg_overlap_1   = 8'(o1);
    cfg_overlap_2   = 8'(o2);
    cfg_line_length = 13'((length > 8000) ? 8000 : length);
  endtask

  task automatic enable();
    @(negedge core_clk);
    cfg_enable     = 1'b1;
    restart_toggle = !restart_toggle;
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    do begin
      @(posedge core_clk);
      timeout++;
    end while ((expected.size() != 0 || front_busy || fifo_not_empty != 4'b0000) && timeout < 200000);
    check(timeout < 200000, "front end did not drain");
    check(!front_active, "front_active high after the lines drained");
  endtask

  // Disabling drains whatever the cameras left in the FIFOs, so those lines
  // leave the model as well.
  task automatic disable_and_drain();
    wait_drained();
    @(negedge core_clk);
    cfg_enable = 1'b0;
    repeat (40) @(negedge core_clk);
    wait_drained();
    clear_received();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    @(negedge core_clk);
    front_rst     = 1'b1;
    fifo_read_rst = 1'b1;
    @(negedge px_clk);
    fifo_write_rst    = 1'b1;
    fifo_reset_active = 1'b1;
    expected.delete();
    clear_received();
    repeat (8) @(negedge px_clk);
    @(negedge core_clk);
    front_rst      = 1'b0;
    fifo_read_rst  = 1'b0;
    cfg_enable     = 1'b0;
    restart_toggle = 1'b0;
    flush_toggle   = 1'b0;
    repeat (3) @(negedge px_clk);
    fifo_write_rst    = 1'b0;
    fifo_reset_active = 1'b0;
  endtask

  task automatic px_reset(logic [3:0] cameras, bit fifos);
    @(negedge px_clk);
    rx_rst = cameras;
    if (fifos) begin
      fifo_write_rst    = 1'b1;
      fifo_reset_active = 1'b1;
      @(negedge core_clk);
      fifo_read_rst = 1'b1;
      clear_received();
    end
    for (int c = 0; c < 4; c++) begin
      if (cameras[c]) begin
        tag_count[c] = 0;
      end
    end
    repeat (8) @(negedge px_clk);
    @(negedge core_clk);
    fifo_read_rst = 1'b0;
    repeat (3) @(negedge px_clk);
    rx_rst            = 4'b0000;
    fifo_write_rst    = 1'b0;
    fifo_reset_active = 1'b0;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic test_identity();
    int line_start;
    load_tables(1'b1);
    set_overlaps(64, 64, 64);
    enable();
    line_start = int'($time);
    send_lines(2);
    wait_drained();
    $display("two lines of 8000 pixels in %0d ns", int'($time) - line_start);
  endtask

  // early eol, sol inside a line, no eol at beat 511
  task automatic test_framing();
    queue_line(0, SHAPE_NORMAL, 0);
    queue_line(1, SHAPE_EARLY_EOL, 300);
    queue_line(2, SHAPE_CUT, 8);
    queue_line(3, SHAPE_NO_EOL, 0);
    send_lines(1);
    wait_drained();
  endtask

  task automatic test_flush();
    queue_lines(1);
    wait (u_stitcher.state == 2'd2 && u_stitcher.camera == 2'd1);
    @(negedge core_clk);
    flush_toggle = !flush_toggle;
    wait_cameras();
    send_lines(1);
    disable_and_drain();
  endtask

  task automatic test_correction();
    ready_percent = 20;
    load_tables(1'b0);
    set_overlaps(8, 100, 254);
    enable();
    send_lines(2);
    disable_and_drain();

    set_overlaps(8, 8, 8);
    enable();
    send_lines(1);
    disable_and_drain();

    set_overlaps(30, 150, 64);
    enable();
    send_lines(1);
    wait_drained();
    ready_percent = 70;
  endtask

  // Camera 0 is inside a line at the reset and the others are not, so the
  // tags disagree afterwards.
  task automatic test_core_reset();
    int first_beat;
    first_beat  = beat_count[0];
    gap_percent = 0;
    queue_line(0, SHAPE_NORMAL, 0);
    wait (u_stitcher.head_valid[0] && fifo_not_empty[0]);
    repeat (400) @(negedge core_clk);
    // A gapless camera fills the FIFO to 32 words, and one is at its head.
    check(beat_count[0] - first_beat == 33,
          $sformatf("camera 0 took %0d beats while held off, expected 33", beat_count[0] - first_beat));
    gap_percent = 10;
    core_reset();
    wait_cameras();
    enable();
    send_aligned_lines(2);
    disable_and_drain();
  endtask

  task automatic test_receiver_reset();
    px_reset(4'b0100, 1'b0);
    enable();
    send_aligned_lines(2);
    disable_and_drain();
  endtask

  task automatic test_camera_reset();
    enable();
    queue_lines(1);
    wait (u_stitcher.state == 2'd2 && u_stitcher.camera == 2'd1);
    px_reset(4'b1111, 1'b1);
    wait_cameras();
    send_lines(2);
    wait_drained();
  endtask

  // A head word is held while camera 0 pauses and the gate may close, and a
  // camera reset then has to clear it.
  task automatic test_reset_while_waiting();
    queue_line(0, SHAPE_PAUSE, 400);
    wait (u_stitcher.head_valid[0] && !fifo_not_empty[0]);
    repeat (100) @(negedge core_clk);
    px_reset(4'b1111, 1'b1);
    wait_cameras();
    send_aligned_lines(1);
    wait_drained();
  endtask

  // The core reset reaches the receiver in the cycle in which a sol is
  // registered, so that line is not started, but its sol counts.
  task automatic test_reset_at_sol();
    reset_at_sol = 1'b1;
    queue_line(1, SHAPE_NORMAL, 0);
    wait (!reset_at_sol);
    @(negedge core_clk);
    front_rst     = 1'b1;
    fifo_read_rst = 1'b1;
    expected.delete();
    clear_received();
    repeat (8) @(negedge px_clk);
    @(negedge core_clk);
    front_rst      = 1'b0;
    fifo_read_rst  = 1'b0;
    cfg_enable     = 1'b0;
    restart_toggle = 1'b0;
    flush_toggle   = 1'b0;
    repeat (3) @(negedge px_clk);
    fifo_write_rst    = 1'b0;
    fifo_reset_active = 1'b0;
    enable();
    wait_cameras();
    send_aligned_lines(1);
    disable_and_drain();
  endtask

  // ENABLE falls and rises again during a line, and a flush comes too. The
  // line completes, the flush line follows, and the restart is taken only
  // once nothing of either is left in the front end.
  task automatic test_restart_in_line();
    enable();
    queue_lines(1);
    wait (u_stitcher.state == 2'd2 && u_stitcher.camera == 2'd2);
    @(negedge core_clk);
    cfg_enable = 1'b0;
    repeat (20) @(negedge core_clk);
    enable();
    flush_toggle = !flush_toggle;
    wait_cameras();
    send_lines(1);
    wait_drained();
    check(front_restart_taken == restart_toggle, "restart not taken");
  endtask

  // Lines sent while ENABLE is low are read and dropped without a count.
  task automatic test_disabled();
    int discards;
    discards = observed_discards;
    @(negedge core_clk);
    cfg_enable = 1'b0;
    send_lines(2);
    wait_drained();
    clear_received();
    check(observed_discards == discards, "lines counted as discarded while ENABLE is low");
    enable();
    send_lines(1);
    wait_drained();

    // flush and restart at once while idle, the flush line first
    @(negedge core_clk);
    cfg_enable = 1'b0;
    repeat (20) @(negedge core_clk);
    flush_toggle = !flush_toggle;
    enable();
    wait (front_flush_taken == flush_toggle && front_restart_taken == restart_toggle);
    wait_drained();
    check(front_restart_taken == restart_toggle, "restart not taken after the flush");
  endtask

  task automatic check_counters();
    check(expected_discards > 0, "no line discard was exercised");
    check(observed_discards == expected_discards,
          $sformatf("lines discarded %0d, expected %0d", observed_discards, expected_discards));
    for (int c = 0; c < 4; c++) begin
      check(observed_errors[c] == expected_errors[c],
            $sformatf("camera %0d framing errors %0d, expected %0d", c, observed_errors[c], expected_errors[c]));
    end
    check(flush_lines == 3, $sformatf("%0d flush lines, expected 3", flush_lines));
    check(lenient_lines == 1, $sformatf("%0d lines completed after a reset, expected 1", lenient_lines));
    check(closed_cycles > 0, "front gate never closed");
  endtask

  initial begin
    for (int c = 0; c < 4; c++) begin
      tag_count[c]       = 0;
      expected_errors[c] = 0;
      observed_errors[c] = 0;
      sending[c]         = null;
    end

    repeat (4) @(negedge px_clk);
    rx_rst            = 4'b0000;
    fifo_write_rst    = 1'b0;
    fifo_reset_active = 1'b0;
    @(negedge core_clk);
    front_rst     = 1'b0;
    fifo_read_rst = 1'b0;

    test_identity();
    $display("%0d ns, identity done", $time);
    test_framing();
    $display("%0d ns, framing done", $time);
    test_flush();
    $display("%0d ns, flush done", $time);
    test_correction();
    $display("%0d ns, correction done", $time);
    test_core_reset();
    $display("%0d ns, core reset done", $time);
    test_receiver_reset();
    $display("%0d ns, receiver reset done", $time);
    test_camera_reset();
    $display("%0d ns, camera reset done", $time);
    test_reset_while_waiting();
    $display("%0d ns, reset while waiting done", $time);
    test_reset_at_sol();
    $display("%0d ns, reset at sol done", $time);
    test_restart_in_line();
    $display("%0d ns, restart in line done", $time);
    test_disabled();
    $display("%0d ns, disabled done", $time);
    check_counters();

    $display("stitched lines %0d, flush lines %0d, zero-completed lines %0d, discards %0d, gate closed %0d cycles",
             lines_checked, flush_lines, lenient_lines, observed_discards, closed_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $error("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
