// ============================================================================
// alnasl_dse_tb.sv   Self-checking top-level testbench of alnasl_dse
// ============================================================================

module alnasl_dse_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import alnasl_dse_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int LINE_WORDS       = 2048;
  localparam int CAMERA_BEATS     = 512;
  localparam int MAX_LINES        = 64;
  localparam int MAX_WORDS        = MAX_LINES * LINE_WORDS;
  localparam int MAX_BEATS        = 16384;
  localparam int MAX_SETUP        = 8192;
  localparam int MAX_EVENTS       = 4096;
  localparam int MAX_WAITS        = 1024;
  localparam int MAX_FRAMING      = 1024;
  localparam int MAX_FINALS       = 256;
  localparam int MAX_PACKETS      = 64;
  localparam int MAX_CAPTURE      = 16;
  localparam int MAX_SKIPPED      = 16;

  localparam int RING_TIMEOUT     = 200;
  localparam int QUIET_CYCLES     = 2000;
  localparam int RESET_EDGES      = 3;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int MAX_ERRORS       = 200;
  localparam int CAMERA_TIMEOUT   = 25000;

  // Camera line faults of framing.hex, and the data of junk beats
  localparam logic [1:0]  EARLY_EOL   = 2'd0;
  localparam logic [1:0]  SOL_BREAK   = 2'd1;
  localparam logic [1:0]  MISSING_EOL = 2'd2;
  localparam logic [31:0] JUNK_BEAT   = 32'hFFFF_FFFF;

  // An empty camera FIFO takes the first beats of a line at the full beat
  // rate, but for the one cycle that ready drops after the sol beat.
  localparam int FIRST_BEATS      = 24;
  localparam int FIRST_BEAT_WAITS = 2;

  // A camera waits up to three camera lines of its own accord while the
  // others are read, so a longer wait shows a stall from the descriptor port.
  localparam int STALL_WAIT       = 6000;

  // Wait in ns from a camera 3 line start until the stitcher is in that line
  localparam realtime MID_LINE_DELAY = 4000.0;

  // Descriptor FIFO depth, and the wait in fab_clk cycles that fills it
  localparam int FIFO_ENTRIES     = 8;
  localparam int FIFO_FILL_CYCLES = 2000;

  // Ring packets sent back to back during an access
  localparam int RING_STREAM_PACKETS = 6;

  // Table words read back, and words rewritten lane by lane
  localparam int TABLE_WORDS [3]    = '{0, 101, 238};
  localparam int STAGED_WEIGHT_WORD = 20;
  localparam int STAGED_FFC_WORD    = 77;

  // Wait limits in ns
  localparam realtime WAIT_LIMIT   = 400.0e3;
  localparam realtime WATCHDOG     = 5.0e6;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         px_clk     = 1'b0;
  logic         fab_clk    = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         scan_clk   = 1'b0;

  logic         core_clk_port = 1'b0;
  logic         px_clk_port   = 1'b0;
  logic         fab_clk_port  = 1'b0;
  logic         ring_clk_port = 1'b0;

  logic         core_rst_n = 1'b0;
  logic         px_rst_n   = 1'b0;
  logic         fab_rst_n  = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [31:0]  cam_data  [4];
  logic         cam_valid [4];
  logic         cam_sol   [4];
  logic         cam_eol   [4];
  wire          cam_ready [4];

  wire  [127:0] desc_tdata;
  wire          desc_tvalid;
  wire          desc_tlast;
  logic         desc_tready = 1'b0;

  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = 16'd0;
  wire  [15:0]  scan_out;

  initial begin
    for (int camera = 0; camera < 4; camera++) begin
      cam_data[camera]  = 32'd0;
      cam_valid[camera] = 1'b0;
      cam_sol[camera]   = 1'b0;
      cam_eol[camera]   = 1'b0;
    end
  end

  // Periods and phases in ns
  realtime      core_half   = 0.5;
  realtime      px_half     = 4.0;
  realtime      fab_half    = 0.625;
  realtime      ring_half   = 5.0;
  realtime      core_phase  = 0.0;
  realtime      px_phase    = 0.3;
  realtime      fab_phase   = 0.17;
  realtime      ring_phase  = 0.71;
  realtime      scan_half   = 5.0;
  realtime      scan_phase  = 0.4;
  logic         clocks_on   = 1'b0;
  logic         ports_held  = 1'b0;

  // The bench times each domain from its own clock. With test_mode high
  // every domain clock of the bench is a copy of scan_clk, which the test
  // clock muxes give every clock root. The test_mode run also holds the
  // functional ports high. A run that changes test_mode keeps them going
  // through each change, and ports_held stops them high in between.
  initial begin
    wait (clocks_on);
    if (test_mode) begin
      #(scan_phase);
      forever begin
        #(scan_half);
        scan_clk = ~scan_clk;
        core_clk = scan_clk;
        px_clk   = scan_clk;
        fab_clk  = scan_clk;
        ring_clk = scan_clk;
      end
    end else begin
      fork
        begin
          #(core_phase);
          forever begin #(core_half); core_clk_port = ~core_clk_port | ports_held; if (!test_mode) core_clk = core_clk_port; wait (!ports_held); end
        end
        begin
          #(px_phase);
          forever begin #(px_half);   px_clk_port   = ~px_clk_port   | ports_held; if (!test_mode) px_clk   = px_clk_port;   wait (!ports_held); end
        end
        begin
          #(fab_phase);
          forever begin #(fab_half);  fab_clk_port  = ~fab_clk_port  | ports_held; if (!test_mode) fab_clk  = fab_clk_port;  wait (!ports_held); end
        end
        begin
          #(ring_phase);
          forever begin #(ring_half); ring_clk_port = ~ring_clk_port | ports_held; if (!test_mode) ring_clk = ring_clk_port; wait (!ports_held); end
        end
      join
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  alnasl_dse dut (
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
    .px_clk         (px_clk_port),
    .px_rst_n       (px_rst_n),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tlast     (desc_tlast),
    .desc_tready    (desc_tready),
    .fab_clk        (fab_clk_port),
    .fab_rst_n      (fab_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_clk       (ring_clk_port),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk_port),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Messages, errors and random numbers
  // ==========================================================================

  string        test_name        = "";
  string        case_name        = "";
  int           seed             = 1;
  int           gates_open       = 0;
  int           errors           = 0;
  int           reset_violations = 0;
  logic         finished         = 1'b0;
  logic         outputs_judged   = 1'b0;
  logic [31:0]  random_state     = 32'd1;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = next_random(random_state);
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // ==========================================================================
  // Cycle counts
  // ==========================================================================

  // Cycle counts come from the time, so that no bench process wakes at
  // every clock edge.
  function automatic longint ring_cycle();
    return longint'($floor(($realtime - ring_phase) / (2.0 * ring_half)));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Each word has one spare top bit that is set before loading, so that the
  // entries a file filled can be told from the rest.
  logic [32:0]  line_words    [MAX_WORDS];
  logic [131:0] expect_words  [MAX_BEATS];
  logic [48:0]  setup_words   [MAX_SETUP];
  logic [64:0]  event_words   [MAX_EVENTS];
  logic [32:0]  wait_words    [MAX_WAITS];
  logic [32:0]  framing_words [MAX_FRAMING];
  logic [48:0]  final_words   [MAX_FINALS];

  int           line_total;
  int           expect_total;
  int           setup_total;
  int           event_total;
  int           wait_total;
  int           framing_total;
  int           final_total;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, input bit required);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;

    // Sentinels
    for (int i = 0; i < MAX_WORDS; i++)   line_words[i]    = {1'b1, 32'd0};
    for (int i = 0; i < MAX_BEATS; i++)   expect_words[i]  = {1'b1, 131'd0};
    for (int i = 0; i < MAX_SETUP; i++)   setup_words[i]   = {1'b1, 48'd0};
    for (int i = 0; i < MAX_EVENTS; i++)  event_words[i]   = {1'b1, 64'd0};
    for (int i = 0; i < MAX_WAITS; i++)   wait_words[i]    = {1'b1, 32'd0};
    for (int i = 0; i < MAX_FRAMING; i++) framing_words[i] = {1'b1, 32'd0};
    for (int i = 0; i < MAX_FINALS; i++)  final_words[i]   = {1'b1, 48'd0};

    // Files
    if (file_exists({folder, "lines.hex"}))   $readmemh({folder, "lines.hex"}, line_words);
    if (file_exists({folder, "expect.hex"}))  $readmemh({folder, "expect.hex"}, expect_words);
    if (file_exists({folder, "setup.hex"}))   $readmemh({folder, "setup.hex"}, setup_words);
    if (file_exists({folder, "events.hex"}))  $readmemh({folder, "events.hex"}, event_words);
    if (file_exists({folder, "wait.hex"}))    $readmemh({folder, "wait.hex"}, wait_words);
    if (file_exists({folder, "framing.hex"})) $readmemh({folder, "framing.hex"}, framing_words);
    if (file_exists({folder, "final.hex"}))   $readmemh({folder, "final.hex"}, final_words);

    // Entry counts
    line_total    = 0;
    expect_total  = 0;
    setup_total   = 0;
    event_total   = 0;
    wait_total    = 0;
    framing_total = 0;
    final_total   = 0;
    for (int i = 0; i < MAX_WORDS; i++)   if (!line_words[i][32])     line_total    = i + 1;
    for (int i = 0; i < MAX_BEATS; i++)   if (!expect_words[i][131])  expect_total  = i + 1;
    for (int i = 0; i < MAX_SETUP; i++)   if (!setup_words[i][48])    setup_total   = i + 1;
    for (int i = 0; i < MAX_EVENTS; i++)  if (!event_words[i][64])    event_total   = i + 1;
    for (int i = 0; i < MAX_WAITS; i++)   if (!wait_words[i][32])     wait_total    = i + 1;
    for (int i = 0; i < MAX_FRAMING; i++) if (!framing_words[i][32])  framing_total = i + 1;
    for (int i = 0; i < MAX_FINALS; i++)  if (!final_words[i][48])    final_total   = i + 1;

    if (line_total % LINE_WORDS != 0) begin
      fail($sformatf("case %s: lines.hex holds %0d words, not whole lines", name, line_total));
    end
    line_total = line_total / LINE_WORDS;

    if (required && (line_total == 0 || setup_total == 0 || final_total == 0)) begin
      fail($sformatf("case %s is missing or incomplete in %s", name, folder));
    end

    note($sformatf("case %s: %0d lines, %0d setup writes, %0d events, %0d expected beats, %0d final reads",
                   name, line_total, setup_total, event_total, expect_total, final_total));
  endtask

  function automatic logic [11:0] framing_of(int line, int camera);
    for (int i = 0; i < framing_total; i++) begin
      if (framing_words[i][31:16] == line[15:0] && framing_words[i][15:12] == camera[3:0]) begin
        return framing_words[i][11:0];
      end
    end
    return {EARLY_EOL, 10'(CAMERA_BEATS - 1)};
  endfunction

  function automatic logic [1:0] framing_kind_of(int line, int camera);
    logic [11:0] word;
    word = framing_of(line, camera);
    return word[11:10];
  endfunction

  function automatic int framing_beat_of(int line, int camera);
    logic [11:0] word;
    word = framing_of(line, camera);
    return int'(word[9:0]);
  endfunction

  function automatic int wait_count_of(int line);
    for (int i = 0; i < wait_total; i++) begin
      if (wait_words[i][31:16] == line[15:0]) begin
        return int'(wait_words[i][15:0]);
      end
    end
    return -1;
  endfunction

  function automatic bit line_has_events(int line);
    for (int i = 0; i < event_total; i++) begin
      if (event_words[i][63:48] == line[15:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Cameras
  // ==========================================================================

  logic         camera_abort       = 1'b0;
  logic         hold_late_cameras  = 1'b0;
  logic         traffic_running    = 1'b0;
  logic         traffic_stop       = 1'b0;
  int           traffic_lines      = 0;
  int           sol_count   [4]    = '{0, 0, 0, 0};
  int           beats_taken [4]    = '{0, 0, 0, 0};
  int           camera0_sols       = 0;
  int           longest_camera_wait = 0;
  int           camera_timeout     = CAMERA_TIMEOUT;
  logic         time_first_beats [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int           first_beat_waits [4] = '{0, 0, 0, 0};
  realtime      camera0_sol_time [1024];

  // Beats are driven between rising edges. camN_ready comes from a flop on
  // px_clk, so its value here is the one that the next rising edge sees.
  // After the beats first_beat to last_beat of the line come junk beats
  // without sol, and where next_sol is set, the sol beat of the next line.
  task automatic send_camera_line(input int camera, input int line, input int first_beat, input int last_beat,
                                  input bit eol, input bit zero, input int junk, input bit next_sol);
    int          index;
    int          count;
    int          line_beats;
    int          beat;
    int          waiting;
    int          next_last;
    logic [31:0] data;
    logic        sol;
    logic        last;

    line_beats = last_beat - first_beat + 1;
    count      = line_beats + junk + (next_sol ? 1 : 0);
    next_last  = next_sol ? framing_beat_of(line + 1, camera) : 0;
    index      = 0;
    waiting    = 0;
    if (time_first_beats[camera]) begin
      first_beat_waits[camera] = 0;
    end
    while (index < count) begin
      @(negedge px_clk);
      if (camera_abort) begin
        cam_valid[camera] = 1'b0;
        cam_sol[camera]   = 1'b0;
        cam_eol[camera]   = 1'b0;
        return;
      end

      // Beat
      beat = first_beat + index;
      if (index < line_beats) begin
        data = zero ? 32'd0 : line_words[line * LINE_WORDS + camera * CAMERA_BEATS + beat][31:0];
        sol  = beat == 0;
        last = eol && beat == last_beat;
      end else if (index < line_beats + junk) begin
        data = JUNK_BEAT;
        sol  = 1'b0;
        last = 1'b0;
      end else begin
        data = line_words[(line + 1) * LINE_WORDS + camera * CAMERA_BEATS][31:0];
        sol  = 1'b1;
        last = framing_kind_of(line + 1, camera) == EARLY_EOL && next_last == 0;
      end
      cam_valid[camera] = 1'b1;
      cam_data[camera]  = data;
      cam_sol[camera]   = sol;
      cam_eol[camera]   = last;

      // Handshake
      if (cam_ready[camera] !== 1'b1) begin
        waiting = waiting + 1;
        if (time_first_beats[camera] && index < FIRST_BEATS) begin
          first_beat_waits[camera] = first_beat_waits[camera] + 1;
        end
        longest_camera_wait = (waiting > longest_camera_wait) ? waiting : longest_camera_wait;
        if (waiting == camera_timeout) begin
          fail($sformatf("cam%0d_ready stayed low for %0d px_clk cycles", camera, camera_timeout));
          finish_run();
        end
      end else begin
        waiting = 0;
        if (sol) begin
          sol_count[camera] = sol_count[camera] + 1;
          if (camera == 0 && camera0_sols < 1024) begin
            camera0_sol_time[camera0_sols] = $realtime;
            camera0_sols = camera0_sols + 1;
          end
        end
        beats_taken[camera] = beats_taken[camera] + 1;
        index = index + 1;
      end
    end
    @(negedge px_clk);
    cam_valid[camera] = 1'b0;
    cam_sol[camera]   = 1'b0;
    cam_eol[camera]   = 1'b0;

    // First beats of the case
    if (time_first_beats[camera] && first_beat == 0 && line_beats >= FIRST_BEATS) begin
      time_first_beats[camera] = 1'b0;
      if (first_beat_waits[camera] > FIRST_BEAT_WAITS) begin
        fail($sformatf("cam%0d: the first %0d beats into an empty FIFO waited %0d px_clk cycles for camN_ready",
                       camera, FIRST_BEATS, first_beat_waits[camera]));
      end
    end
  endtask

  task automatic send_whole_line(input int camera, input int line, input bit zero);
    send_camera_line(camera, line, 0, CAMERA_BEATS - 1, 1'b1, zero, 0, 1'b0);
  endtask

  // A camera whose previous line ended on a sol break has sent this line's
  // sol beat already.
  task automatic camera_case_line(input int camera, input int line, input int stale);
    int first;
    int beat;
    for (int i = 0; i < stale; i++) begin
      send_whole_line(camera, 0, 1'b1);
    end
    first = (line > 0 && framing_kind_of(line - 1, camera) == SOL_BREAK) ? 1 : 0;
    beat  = framing_beat_of(line, camera);
    case (framing_kind_of(line, camera))
      SOL_BREAK:   send_camera_line(camera, line, first, beat, 1'b0, 1'b0, 0, 1'b1);
      MISSING_EOL: send_camera_line(camera, line, first, CAMERA_BEATS - 1, 1'b0, 1'b0, beat, 1'b0);
      default:     send_camera_line(camera, line, first, beat, 1'b1, 1'b0, 0, 1'b0);
    endcase
  endtask

  task automatic camera_traffic_line(input int camera, input int line);
    if (camera >= 2) begin
      while (hold_late_cameras && !camera_abort) begin
        @(negedge px_clk);
      end
    end
    if (!camera_abort) begin
      send_whole_line(camera, line, 1'b0);
    end
  endtask

  // Repeated case lines without events
  task automatic background_traffic();
    int line;
    line            = 0;
    traffic_running = 1'b1;
    traffic_stop    = 1'b0;
    while (!camera_abort && !traffic_stop) begin
      fork
        camera_traffic_line(0, line % line_total);
        camera_traffic_line(1, line % line_total);
        camera_traffic_line(2, line % line_total);
        camera_traffic_line(3, line % line_total);
      join
      line          = line + 1;
      traffic_lines = traffic_lines + 1;
    end
    traffic_running = 1'b0;
  endtask

  // ==========================================================================
  // Descriptor port
  // ==========================================================================

  typedef enum logic [2:0] {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_UNTIL_OPEN,
    READY_STRETCH,
    READY_ONE
  } ready_mode_t;

  ready_mode_t  ready_mode         = READY_LOW;
  realtime      ready_taken_time   = 0.0;
  logic         sink_compare       = 1'b0;
  logic         sink_armed         = 1'b0;
  logic [31:0]  ready_random_state = 32'd7;
  int           compare_index      = 0;
  int           beats_received     = 0;
  int           beat_mismatches    = 0;
  realtime      last_valid_time    = 0.0;
  int           tvalid_cycles      = 0;
  int           ready_high_cycles  = 0;
  logic         open_beat_held     = 1'b0;
  logic [127:0] shown_data         = '0;
  logic         shown_last         = 1'b0;
  int           capture_total      = 0;
  logic [128:0] capture_beats [MAX_CAPTURE];

  // Stretches of desc_tready low in the backpressure run, in fab_clk cycles
  // with a beat shown, each followed by a high window. The first stalls the
  // pipeline back to the cameras.
  localparam int STRETCH_LENGTHS [8] = '{48000, 3000, 12000, 700, 6000, 1500, 400, 2500};
  localparam int STRETCH_LATER       = 200;
  localparam int STRETCH_HIGH        = 300;
  localparam int STRETCH_MINIMUM     = 8;
  logic         stretch_high       = 1'b0;
  int           stretch_phase      = 0;
  int           stretch_done       = 0;

  function automatic int stretch_length();
    return (stretch_done < $size(STRETCH_LENGTHS)) ? STRETCH_LENGTHS[stretch_done] : STRETCH_LATER;
  endfunction

  // Ready while no beat is shown. A high window ends once the port drains.
  function automatic logic idle_ready();
    case (ready_mode)
      READY_LOW, READY_ONE: begin
        return 1'b0;
      end
      READY_RANDOM: begin
        return desc_tready;
      end
      READY_STRETCH: begin
        stretch_high  = 1'b0;
        stretch_phase = 0;
        return 1'b0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  function automatic logic next_ready();
    logic ready;
    case (ready_mode)
      READY_HIGH: begin
        ready = 1'b1;
      end
      READY_LOW: begin
        ready = 1'b0;
      end
      READY_RANDOM: begin
        // High after every low cycle, so at least half of the cycles are high
        ready_random_state = next_random(ready_random_state);
        ready = !desc_tready || ready_random_state[16];
      end
      READY_UNTIL_OPEN: begin
        if (desc_tvalid === 1'b1 && desc_tlast === 1'b0) begin
          ready          = 1'b0;
          shown_data     = desc_tdata;
          shown_last     = desc_tlast;
          open_beat_held = 1'b1;
          ready_mode     = READY_LOW;
        end else begin
          ready = 1'b1;
        end
      end
      READY_ONE: begin
        ready      = 1'b1;
        ready_mode = READY_LOW;
        ready_taken_time = $realtime;
      end
      default: begin
        if (stretch_high) begin
          ready         = 1'b1;
          stretch_phase = stretch_phase + 1;
          if (stretch_phase >= STRETCH_HIGH) begin
            stretch_high  = 1'b0;
            stretch_phase = 0;
          end
        end else if (stretch_phase < stretch_length()) begin
          ready         = 1'b0;
          stretch_phase = stretch_phase + 1;
        end else begin
          ready         = 1'b1;
          stretch_done  = stretch_done + 1;
          stretch_high  = 1'b1;
          stretch_phase = 1;
        end
      end
    endcase
    return ready;
  endfunction

  // After a fab reset the stream resumes at a later expected beat, and the
  // beats skipped are counted for the FAB_DISCARDS check.
  logic         resume_pending     = 1'b0;
  int           beats_skipped      = 0;

  task automatic take_beat(input logic [127:0] data, input logic last);
    logic [131:0] expected;
    beats_received = beats_received + 1;
    if (data[DESC_ABORT] && !abort_beat_well_formed(data, last)) begin
      fail($sformatf("abort beat is malformed: tlast=%0d data=%h", last, data));
    end
    if (sink_compare && resume_pending) begin
      resume_pending = 1'b0;
      for (int i = compare_index; i < expect_total && i <= compare_index + MAX_SKIPPED; i++) begin
        if (expect_words[i][128:0] === {last, data}) begin
          beats_skipped = i - compare_index;
          compare_index = i;
          break;
        end
      end
    end
    if (sink_compare) begin
      if (compare_index >= expect_total) begin
        beat_mismatches = beat_mismatches + 1;
        fail($sformatf("descriptor beat %0d is beyond the %0d expected: tlast=%0d data=%h",
                       compare_index, expect_total, last, data));
      end else begin
        expected = expect_words[compare_index];
        if (data !== expected[127:0] || last !== expected[128]) begin
          beat_mismatches = beat_mismatches + 1;
          fail($sformatf("descriptor beat %0d: got tlast=%0d data=%h, expected tlast=%0d data=%h",
                         compare_index, last, data, expected[128], expected[127:0]));
        end
      end
      compare_index = compare_index + 1;
    end else if (capture_total < MAX_CAPTURE) begin
      capture_beats[capture_total] = {last, data};
      capture_total = capture_total + 1;
    end
  endtask

  // The ready is driven between rising edges, so a beat is taken at the next
  // rising edge exactly where desc_tvalid and the new ready are both high now.
  // With no beat shown the process sleeps until desc_tvalid rises.
  always begin
    logic ready;
    @(negedge fab_clk);
    if (!sink_armed || desc_tvalid !== 1'b1) begin
      desc_tready = idle_ready();
      wait (desc_tvalid === 1'b1);
    end else begin
      ready             = next_ready();
      desc_tready       = ready;
      last_valid_time   = $realtime;
      tvalid_cycles     = tvalid_cycles + 1;
      ready_high_cycles = ready_high_cycles + (ready ? 1 : 0);
      if (ready) begin
        take_beat(desc_tdata, desc_tlast);
      end
    end
  end

  int           protocol_violations;
  logic         protocol_armed = 1'b0;

  axis_checker u_axis_checker (
    .clk        (fab_clk),
    .armed      (protocol_armed && fab_rst_n),
    .tvalid     (desc_tvalid),
    .tready     (desc_tready),
    .tdata      (desc_tdata),
    .tlast      (desc_tlast),
    .violations (protocol_violations)
  );

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [63:0]  ring_packets [MAX_PACKETS];
  longint       ring_packet_cycle [MAX_PACKETS];
  int           ring_packets_received = 0;
  int           ring_packets_consumed = 0;
  int           ring_fragments        = 0;
  int           ring_resets           = 0;
  int           ring_packet_resets    = 0;
  int           ring_byte_count       = 0;
  logic [63:0]  ring_byte_buffer      = '0;
  longint       ring_first_byte_cycle = 0;
  logic [5:0]   ring_tag              = 6'd0;
  int           ring_cancel_count     = 0;
  logic         ring_busy             = 1'b0;
  longint       ring_request_cycle    = 0;
  longint       ring_response_cycle   = 0;
  int           ring_accesses         = 0;
  int           ring_errors_seen      = 0;
  int           ring_lost_seen        = 0;

  // Response collector, asleep while ring_out_valid is low
  always begin
    @(negedge ring_clk);
    if (!outputs_judged) begin
      ring_byte_count = 0;
    end else if (ring_out_valid === 1'b1 && !$isunknown(ring_out_data)) begin
      if (ring_byte_count == 0) begin
        ring_first_byte_cycle = ring_cycle();
        ring_packet_resets    = ring_resets;
      end
      ring_byte_buffer[8 * ring_byte_count +: 8] = ring_out_data;
      ring_byte_count = ring_byte_count + 1;
      if (ring_byte_count == 8) begin
        ring_packets[ring_packets_received % MAX_PACKETS]      = ring_byte_buffer;
        ring_packet_cycle[ring_packets_received % MAX_PACKETS] = ring_first_byte_cycle;
        ring_packets_received = ring_packets_received + 1;
        ring_byte_count       = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0) begin
        reset_violations = reset_violations + 1;
        fail("ring output is unknown");
      end
      if (ring_byte_count != 0) begin
        ring_fragments = ring_fragments + 1;
        // Only a ring reset that cuts a packet short may leave a fragment.
        if (ring_resets == ring_packet_resets && ring_rst_n === 1'b1) begin
          fail($sformatf("a ring packet ended after %0d bytes with no ring reset", ring_byte_count));
        end
      end
      ring_byte_count = 0;
      wait (ring_out_valid !== 1'b0);
    end
  end

  // A request stops where the ring is reset under it, as a master on the ring would.
  task automatic ring_send(input logic [63:0] bytes, input bit aligned, output bit sent);
    sent = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (!(aligned && i == 0)) begin
        @(negedge ring_clk);
      end
      if (ring_rst_n !== 1'b1) begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        sent          = 1'b0;
        return;
      end
      if (i == 0) begin
        ring_request_cycle = ring_cycle();
      end
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             input bit aligned, output access_outcome_t outcome, output logic [31:0] read_data);
    logic [63:0] request;
    logic [63:0] response;
    logic [5:0]  tag;
    bit          sent;
    int          waited;
    int          cancel_mark;

    cancel_mark   = ring_cancel_count;
    ring_busy     = 1'b1;
    ring_accesses = ring_accesses + 1;
    read_data     = 32'd0;
    outcome       = ACCESS_LOST;
    if (ring_packets_received != ring_packets_consumed) begin
      fail($sformatf("%0d ring packets arrived with no request outstanding",
                     ring_packets_received - ring_packets_consumed));
      ring_packets_consumed = ring_packets_received;
    end

    // Request
    tag      = ring_tag;
    ring_tag = ring_tag + 6'd1;
    request  = {data, address, tag, kind, NODE_ADDRESS};
    ring_send(request, aligned, sent);

    // Response
    waited = 0;
    while (sent) begin
      @(posedge ring_clk);
      if (ring_packets_received != ring_packets_consumed) begin
        response              = ring_packets[ring_packets_consumed % MAX_PACKETS];
        ring_response_cycle   = ring_packet_cycle[ring_packets_consumed % MAX_PACKETS];
        ring_packets_consumed = ring_packets_consumed + 1;
        if (response[7:0] !== NODE_ADDRESS || response[15:10] !== tag || response[31:16] !== address
            || (response[9:8] !== KIND_OK && response[9:8] !== KIND_ERROR)) begin
          fail($sformatf("ring response %h does not answer request %h", response, request));
          outcome = ACCESS_LOST;
        end else if (response[9:8] === KIND_ERROR) begin
          outcome = ACCESS_ERROR;
          if (response[63:32] !== 32'd0) begin
            fail($sformatf("ring error response %h carries data", response));
          end
        end else begin
          outcome   = ACCESS_OK;
          read_data = response[63:32];
          if (kind == KIND_WRITE && read_data !== data) begin
            fail($sformatf("ring write response %h does not return the data written", response));
          end
        end
        break;
      end
      if (ring_cancel_count != cancel_mark) begin
        break;
      end
      waited = waited + 1;
      if (waited > RING_TIMEOUT) begin
        break;
      end
    end

    if (outcome == ACCESS_ERROR) ring_errors_seen = ring_errors_seen + 1;
    if (outcome == ACCESS_LOST)  ring_lost_seen   = ring_lost_seen + 1;
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, output access_outcome_t outcome);
    logic [31:0] unused;
    ring_access(KIND_WRITE, address, data, 1'b0, outcome, unused);
  endtask

  task automatic ring_read(input logic [15:0] address, output access_outcome_t outcome, output logic [31:0] data);
    ring_access(KIND_READ, address, 32'd0, 1'b0, outcome, data);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
    access_outcome_t outcome;
    ring_write(address, data, outcome);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: write of %h to %h got %s", what, data, address, outcome_name(outcome)));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, output logic [31:0] data, input string what);
    access_outcome_t outcome;
    ring_read(address, outcome, data);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: read of %h got %s", what, address, outcome_name(outcome)));
    end
  endtask

  task automatic wait_core_ready(input string what);
    access_outcome_t outcome;
    logic [31:0]     data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(REG_RING_STATUS, outcome, data);
      if (outcome == ACCESS_LOST) begin
        fail($sformatf("%s: RING_STATUS read was not answered", what));
        return;
      end
      if (outcome == ACCESS_OK && !data[RING_STATUS_IN_RESET]) begin
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("%s: the core half stayed in reset", what));
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // A reset reaches an output flop through the asynchronous stage of its
  // synchronizer and two plain flops, so each output is judged from the
  // third rising edge of its clock after the assertion.
  realtime      core_assert_time = 0.0;
  realtime      px_assert_time   = 0.0;
  realtime      fab_assert_time  = 0.0;
  realtime      ring_assert_time = 0.0;
  int           fab_reset_checks  = 0;
  int           ring_reset_checks = 0;

  // A clock rises first at its phase plus half a period.
  function automatic longint rising_edges_since(realtime since, realtime phase, realtime half);
    return longint'($floor(($realtime - phase - half) / (2.0 * half)))
         - longint'($floor((since - phase - half) / (2.0 * half)));
  endfunction

  function automatic bit reset_settled(logic reset_n, realtime since, realtime phase, realtime half);
    return reset_n === 1'b0 && rising_edges_since(since, phase, half) >= RESET_EDGES;
  endfunction

  always @(negedge px_clk) begin
    if (outputs_judged) begin
      for (int camera = 0; camera < 4; camera++) begin
        if ($isunknown(cam_ready[camera])) begin
          reset_violations = reset_violations + 1;
          fail($sformatf("cam%0d_ready is unknown", camera));
        end else if (cam_ready[camera] && (reset_settled(px_rst_n, px_assert_time, px_phase, px_half)
                                           || reset_settled(core_rst_n, core_assert_time, px_phase, px_half))) begin
          reset_violations = reset_violations + 1;
          fail($sformatf("cam%0d_ready is high while px_rst_n or core_rst_n is asserted", camera));
        end
      end
      // After stitching, scan_out shows the chain ends while test_mode is high.
      if (!test_mode && scan_out !== 16'd0) begin
        reset_violations = reset_violations + 1;
        fail($sformatf("scan_out is %h with test_mode low", scan_out));
      end else if ($isunknown(scan_out)) begin
        reset_violations = reset_violations + 1;
        fail($sformatf("scan_out is %h with test_mode high", scan_out));
      end
    end
  end

  // Outputs in fab and ring reset, forked where the reset is asserted
  task automatic watch_fab_reset();
    while (fab_rst_n === 1'b0 && !reset_settled(fab_rst_n, fab_assert_time, fab_phase, fab_half)) begin
      @(negedge fab_clk);
    end
    while (fab_rst_n === 1'b0) begin
      fab_reset_checks = fab_reset_checks + 1;
      if (outputs_judged && desc_tvalid !== 1'b0) begin
        reset_violations = reset_violations + 1;
        fail("desc_tvalid is high while fab_rst_n is asserted");
      end
      @(negedge fab_clk);
    end
  endtask

  task automatic watch_ring_reset();
    while (ring_rst_n === 1'b0 && !reset_settled(ring_rst_n, ring_assert_time, ring_phase, ring_half)) begin
      @(negedge ring_clk);
    end
    while (ring_rst_n === 1'b0) begin
      ring_reset_checks = ring_reset_checks + 1;
      if (outputs_judged && ring_out_valid !== 1'b0) begin
        reset_violations = reset_violations + 1;
        fail("ring_out_valid is high while ring_rst_n is asserted");
      end
      @(negedge ring_clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset of the bench goes through these two tasks. Bench processes
  // never wait on a reset edge, since the simulator can miss an edge made
  // right after another event in the same time step.
  task automatic assert_resets(input logic [3:0] mask);
    if (mask[0]) core_assert_time = $realtime;
    if (mask[1]) px_assert_time   = $realtime;
    if (mask[2]) fab_assert_time  = $realtime;
    if (mask[3]) ring_assert_time = $realtime;
    if (mask[0]) core_rst_n = 1'b0;
    if (mask[1]) px_rst_n   = 1'b0;
    if (mask[2]) fab_rst_n  = 1'b0;
    if (mask[3]) ring_rst_n = 1'b0;
    if (mask[2]) begin
      fork
        watch_fab_reset();
      join_none
    end
    if (mask[3]) begin
      ring_resets = ring_resets + 1;
      fork
        watch_ring_reset();
      join_none
    end
  endtask

  task automatic release_resets(input logic [3:0] mask);
    if (mask[0]) core_rst_n = 1'b1;
    if (mask[1]) px_rst_n   = 1'b1;
    if (mask[2]) fab_rst_n  = 1'b1;
    if (mask[3]) ring_rst_n = 1'b1;
    if (mask[1]) sol_count  = '{0, 0, 0, 0};
  endtask

  task automatic reset_all(input realtime hold);
    camera_abort   = 1'b1;
    protocol_armed = 1'b0;
    assert_resets(4'b1111);
    #(hold);
    release_resets(4'b1111);
    camera_abort   = 1'b0;
    outputs_judged = 1'b1;
    protocol_armed = 1'b1;
    sink_armed     = 1'b1;
    repeat (10) @(negedge ring_clk);
    wait_core_ready("after reset");
  endtask

  // ==========================================================================
  // Case procedure
  // ==========================================================================

  int           setup_failures  = 0;
  int           final_failures  = 0;
  int           event_errors    = 0;
  int           discard_extra     = 0;
  int           fab_discard_extra = 0;
  realtime      wait_limit        = WAIT_LIMIT;

  task automatic run_setup(input bit registers_only);
    access_outcome_t outcome;
    logic [15:0]     address;
    logic [31:0]     data;
    for (int i = 0; i < setup_total; i++) begin
      address = setup_words[i][47:32];
      data    = setup_words[i][31:0];
      if (registers_only && address >= TABLE_BASE) begin
        continue;
      end
      ring_write(address, data, outcome);
      if (outcome != ACCESS_OK) begin
        setup_failures = setup_failures + 1;
        fail($sformatf("setup write %0d of %h to %h got %s", i, data, address, outcome_name(outcome)));
      end
    end
  endtask

  task automatic wait_line_count(input int line, input int count);
    access_outcome_t outcome;
    logic [31:0]     data;
    realtime         limit;
    limit = $realtime + wait_limit;
    forever begin
      ring_read(REG_LINE_COUNT, outcome, data);
      if (outcome == ACCESS_LOST) begin
        fail($sformatf("LINE_COUNT read before line %0d was not answered", line));
        return;
      end
      if (outcome == ACCESS_OK && data[15:0] == count[15:0]) begin
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("LINE_COUNT did not reach %0d before line %0d (last read %0d)", count, line, data[15:0]));
        return;
      end
      repeat (20) @(negedge ring_clk);
    end
  endtask

  task automatic run_events(input int line);
    access_outcome_t outcome;
    int              count;
    count = wait_count_of(line);
    if (count < 0) begin
      fail($sformatf("line %0d has events but no wait value", line));
    end else begin
      wait_line_count(line, count);
    end
    for (int i = 0; i < event_total; i++) begin
      if (event_words[i][63:48] == line[15:0]) begin
        ring_write(event_words[i][47:32], event_words[i][31:0], outcome);
        if (outcome == ACCESS_LOST) begin
          fail($sformatf("event write of %h to %h before line %0d was not answered",
                         event_words[i][31:0], event_words[i][47:32], line));
        end else if (outcome == ACCESS_ERROR) begin
          event_errors = event_errors + 1;
          note($sformatf("event write of %h to %h before line %0d was refused",
                         event_words[i][31:0], event_words[i][47:32], line));
        end
      end
    end
  endtask

  task automatic run_lines(input int stale [4]);
    for (int line = 0; line < line_total; line++) begin
      if (line_has_events(line)) begin
        run_events(line);
      end
      fork
        camera_case_line(0, line, (line == 0) ? stale[0] : 0);
        camera_case_line(1, line, (line == 0) ? stale[1] : 0);
        camera_case_line(2, line, (line == 0) ? stale[2] : 0);
        camera_case_line(3, line, (line == 0) ? stale[3] : 0);
      join
    end
  endtask

  task automatic wait_flush_done(output bit done);
    access_outcome_t outcome;
    logic [31:0]     data;
    realtime         limit;
    done  = 1'b0;
    limit = $realtime + wait_limit;
    forever begin
      ring_read(REG_STATUS, outcome, data);
      if (outcome == ACCESS_OK && !data[STATUS_FLUSH_BUSY]) begin
        done = 1'b1;
        return;
      end
      if (outcome == ACCESS_LOST || $realtime > limit) begin
        fail($sformatf("STATUS.FLUSH_BUSY did not clear (outcome %s, STATUS %h)", outcome_name(outcome), data));
        return;
      end
      repeat (20) @(negedge ring_clk);
    end
  endtask

  task automatic flush_and_drain();
    realtime         limit;
    realtime         quiet;
    bit              done;
    expect_write(REG_COMMAND, COMMAND_FLUSH, "flush after the last line");
    wait_flush_done(done);

    limit = $realtime + wait_limit;
    quiet = QUIET_CYCLES * 2.0 * fab_half;
    #(quiet);
    while (($realtime - last_valid_time < quiet || desc_tvalid === 1'b1) && $realtime < limit) begin
      #(quiet / 8.0);
    end
    if ($realtime >= limit) begin
      fail("the descriptor port did not fall quiet after the flush");
    end
  endtask

  task automatic check_finals();
    access_outcome_t outcome;
    logic [15:0]     address;
    logic [31:0]     expected;
    logic [31:0]     data;
    bit              discards_read;
    discards_read = 1'b0;
    if (compare_index != expect_total) begin
      fail($sformatf("case %s: %0d descriptor beats received, %0d expected", case_name, compare_index, expect_total));
    end
    for (int i = 0; i < final_total; i++) begin
      address  = final_words[i][47:32];
      expected = final_words[i][31:0];
      if (address == REG_LINES_DISCARDED) begin
        expected      = expected + discard_extra;
        discards_read = 1'b1;
      end
      if (address == REG_FAB_DISCARDS) begin
        expected = expected + fab_discard_extra;
      end
      ring_read(address, outcome, data);
      if (outcome != ACCESS_OK || data !== expected) begin
        final_failures = final_failures + 1;
        fail($sformatf("final read of %h: got %h (%s), expected %h", address, data, outcome_name(outcome), expected));
      end
    end

    // Stale lines must show in LINES_DISCARDED even where the case does not read it
    if (discard_extra != 0 && !discards_read) begin
      expect_read(REG_LINES_DISCARDED, data, "LINES_DISCARDED read");
      if (data < discard_extra) begin
        fail($sformatf("LINES_DISCARDED is %0d after %0d stale lines", data, discard_extra));
      end
    end
  endtask

  task automatic start_compare();
    compare_index   = 0;
    beat_mismatches = 0;
    sink_compare    = 1'b1;
  endtask

  // Lines after the setup. A camera that is behind the others in line tags
  // first sends stale lines, which line alignment must discard.
  task automatic run_case_body();
    int stale [4];
    int ahead;
    ahead = 0;
    for (int camera = 0; camera < 4; camera++) begin
      ahead = (sol_count[camera] > ahead) ? sol_count[camera] : ahead;
    end
    discard_extra = 0;
    for (int camera = 0; camera < 4; camera++) begin
      stale[camera] = ahead - sol_count[camera];
      discard_extra = discard_extra + stale[camera];
    end
    if (discard_extra != 0) begin
      note($sformatf("stale lines before line 0: %0d %0d %0d %0d", stale[0], stale[1], stale[2], stale[3]));
    end
    time_first_beats = '{1'b1, 1'b1, 1'b1, 1'b1};
    start_compare();
    run_lines(stale);
    flush_and_drain();
    check_finals();
  endtask

  task automatic run_case(input string name, input ready_mode_t mode);
    load_case(name, 1'b1);
    ready_mode = mode;
    reset_all(100.0);
    run_setup(1'b0);
    run_case_body();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  int           line_cycles = 0;

  task automatic run_workload();
    int first;
    int intervals;
    run_case("workload", READY_RANDOM);
    intervals = (camera0_sols >= 6) ? 4 : camera0_sols - 2;
    if (intervals < 1) begin
      fail($sformatf("workload: %0d lines are too few to measure the line period", camera0_sols));
      return;
    end
    first       = camera0_sols - 1 - intervals;
    line_cycles = int'((camera0_sol_time[camera0_sols - 1] - camera0_sol_time[first]) / (2.0 * core_half * intervals));
    $display("FIGURE line_cycles %0d", line_cycles);
    if (line_cycles > 40000) begin
      fail($sformatf("workload: %0d core cycles a line is above 40000", line_cycles));
    end
    note($sformatf("desc_tready was high in %0d of %0d fab_clk cycles with a beat shown", ready_high_cycles, tvalid_cycles));
  endtask

  // ==========================================================================
  // Ring rules
  // ==========================================================================

  // Packet bytes from the next falling edge, back to back, then one idle cycle
  task automatic ring_drive(input logic [63:0] packets [], input int count, output longint first_cycle,
                            output longint last_cycle);
    for (int i = 0; i < packets.size() * 8 && i < count; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        first_cycle = ring_cycle();
      end
      ring_in_valid = 1'b1;
      ring_in_data  = packets[i / 8][8 * (i % 8) +: 8];
      last_cycle    = ring_cycle();
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic ring_collect(input int limit, output bit got, output logic [63:0] packet, output longint cycle);
    int waited;
    waited = 0;
    got    = 1'b0;
    packet = '0;
    cycle  = 0;
    while (ring_packets_received == ring_packets_consumed && waited < limit) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (ring_packets_received != ring_packets_consumed) begin
      packet                = ring_packets[ring_packets_consumed % MAX_PACKETS];
      cycle                 = ring_packet_cycle[ring_packets_consumed % MAX_PACKETS];
      ring_packets_consumed = ring_packets_consumed + 1;
      got                   = 1'b1;
    end
  endtask

  function automatic logic [63:0] ring_packet(logic [7:0] node, logic [1:0] kind, logic [5:0] tag,
                                              logic [15:0] address, logic [31:0] data);
    return {data, address, tag, kind, node};
  endfunction

  task automatic expect_discards(input int count, input string what);
    logic [31:0] data;
    expect_read(REG_RING_STATUS, data, what);
    if (data !== 32'(count)) begin
      fail($sformatf("%s: RING_STATUS is %h, expected %0d discarded packets and the core half out of reset",
                     what, data, count));
    end
  endtask

  task automatic check_ring_rules();
    logic [63:0] packets [];
    logic [63:0] packet;
    logic [31:0] data;
    longint      first_cycle;
    longint      last_cycle;
    longint      cycle;
    bit          got;
    int          discards;

    discards = 0;
    expect_discards(discards, "RING_STATUS before the ring checks");

    // Responses for this node pass on unchanged. The node holds the first
    // byte one cycle more than for other nodes, since only the kind byte
    // tells a response from a request that it must take off the ring whole.
    for (int kind = KIND_OK; kind <= KIND_ERROR; kind++) begin
      packets = new [1];
      packets[0] = ring_packet(NODE_ADDRESS, 2'(kind), 6'h15, REG_ID, random_state);
      ring_drive(packets, 8, first_cycle, last_cycle);
      ring_collect(40, got, packet, cycle);
      if (!got || packet !== packets[0]) begin
        fail($sformatf("a response packet %h for this node came out as %h", packets[0], got ? packet : 64'd0));
      end else if (cycle - first_cycle != 2) begin
        fail($sformatf("a response packet for this node was passed on after %0d ring cycles, not 2",
                       cycle - first_cycle));
      end
      random_state = next_random(random_state);
    end

    // Request during an access
    packets = new [1];
    packets[0] = ring_packet(NODE_ADDRESS, KIND_READ, 6'h21, REG_ID, 32'd0);
    ring_drive(packets, 8, first_cycle, last_cycle);
    packets[0] = ring_packet(NODE_ADDRESS, KIND_WRITE, 6'h22, REG_HEIGHT_LIMIT, 32'h0000_0055);
    ring_drive(packets, 8, first_cycle, last_cycle);
    ring_collect(RING_TIMEOUT, got, packet, cycle);
    if (!got || packet !== ring_packet(NODE_ADDRESS, KIND_OK, 6'h21, REG_ID, ID_VALUE)) begin
      fail($sformatf("the read held while a second request arrived was answered with %h", packet));
    end
    ring_collect(60, got, packet, cycle);
    if (got) begin
      fail($sformatf("a request that arrived while another was held was answered with %h", packet));
    end
    discards = discards + 1;

    // The response waits for an idle input cycle, and packets that arrive
    // meanwhile are dropped, also those for other nodes.
    packets = new [1];
    packets[0] = ring_packet(NODE_ADDRESS, KIND_READ, 6'h23, REG_LINE_LENGTH, 32'd0);
    ring_drive(packets, 8, first_cycle, last_cycle);
    packets = new [RING_STREAM_PACKETS];
    for (int i = 0; i < RING_STREAM_PACKETS; i++) begin
      packets[i] = ring_packet(OTHER_NODE_ADDRESS, KIND_READ, 6'(i), REG_ID, 32'(i));
    end
    ring_drive(packets, 8 * RING_STREAM_PACKETS, first_cycle, last_cycle);
    ring_collect(RING_TIMEOUT, got, packet, cycle);
    if (!got || packet !== ring_packet(NODE_ADDRESS, KIND_OK, 6'h23, REG_LINE_LENGTH, 32'd8000)) begin
      fail($sformatf("the read held during a stream of packets was answered with %h", packet));
    end else if (cycle <= last_cycle + 1) begin
      fail($sformatf("a response began in ring cycle %0d, inside a stream that ended in cycle %0d", cycle, last_cycle));
    end
    ring_collect(60, got, packet, cycle);
    if (got) begin
      fail($sformatf("packet %h came out of a stream that arrived during an access", packet));
    end
    discards = discards + RING_STREAM_PACKETS;

    // Request with a gap
    packets = new [1];
    packets[0] = ring_packet(NODE_ADDRESS, KIND_WRITE, 6'h24, REG_HEIGHT_LIMIT, 32'h0000_0066);
    ring_drive(packets, 5, first_cycle, last_cycle);
    ring_collect(60, got, packet, cycle);
    if (got) begin
      fail($sformatf("a request with a gap was answered with %h", packet));
    end
    discards = discards + 1;
    expect_discards(discards, "RING_STATUS after dropped packets");

    // Dropped writes and a write to RING_STATUS
    expect_read(REG_HEIGHT_LIMIT, data, "HEIGHT_LIMIT after dropped writes");
    if (data !== 32'd0) begin
      fail($sformatf("HEIGHT_LIMIT is %h after two dropped writes", data));
    end
    expect_write(REG_RING_STATUS, 32'h0000_01FF, "write to RING_STATUS");
    expect_discards(discards, "RING_STATUS after a write to it");

    expect_write(REG_COMMAND, COMMAND_CLEAR, "CLEAR_COUNTERS");
    expect_discards(0, "RING_STATUS after CLEAR_COUNTERS");
    note($sformatf("%0d dropped packets were counted in RING_STATUS and cleared", discards));
  endtask

  // ==========================================================================
  // Access outcomes
  // ==========================================================================

  task automatic expect_error(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                              input string what);
    access_outcome_t outcome;
    logic [31:0]     unused;
    ring_access(kind, address, data, 1'b0, outcome, unused);
    if (outcome != ACCESS_ERROR) begin
      fail($sformatf("%s: %s of %h got %s, not an error", what, kind == KIND_WRITE ? "write" : "read",
                     address, outcome_name(outcome)));
    end
  endtask

  task automatic expect_refused(input bit set, input string what);
    logic [31:0] data;
    expect_read(REG_STATUS, data, what);
    if (data[STATUS_REFUSED] !== set) begin
      fail($sformatf("%s: STATUS %h has REFUSED %0d, expected %0d", what, data, data[STATUS_REFUSED], set));
    end
  endtask

  task automatic expect_value(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    expect_read(address, data, what);
    if (data !== value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  // With ENABLE high after the setup
  task automatic check_access_errors();
    logic [15:0] unmapped [10];

    // Unmapped and unaligned addresses
    unmapped = '{16'h004C, 16'h007C, 16'h0080, 16'h3FFC, 16'h8800, 16'hC000, 16'hFFF8, 16'h0001, 16'h0002, 16'h0007};
    foreach (unmapped[i]) begin
      expect_error(KIND_READ, unmapped[i], 32'd0, "unmapped address");
      expect_error(KIND_WRITE, unmapped[i], 32'hFFFF_FFFF, "unmapped address");
    end
    expect_error(KIND_WRITE, REG_HEIGHT_LIMIT + 16'd2, 32'h0000_0077, "unaligned register");
    expect_value(REG_HEIGHT_LIMIT, 32'd0, "HEIGHT_LIMIT after an unaligned write");
    expect_refused(1'b0, "STATUS after unmapped accesses");

    // Read-only registers ignore writes
    expect_write(REG_ID, 32'd0, "write to ID");
    expect_value(REG_ID, ID_VALUE, "ID after a write");
    expect_write(REG_LINE_LENGTH, 32'd0, "write to LINE_LENGTH");
    expect_value(REG_LINE_LENGTH, 32'd8000, "LINE_LENGTH after a write");

    // Refused accesses and REFUSED
    expect_error(KIND_WRITE, FFC_TABLE + 16'h209C, 32'd0, "FFC write while enabled");
    expect_refused(1'b1, "STATUS after a refused FFC write");
    expect_write(REG_STATUS, ~(32'd1 << STATUS_REFUSED), "STATUS write without the REFUSED bit");
    expect_refused(1'b1, "STATUS after a write of 0 to REFUSED");
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");
    expect_refused(1'b0, "STATUS after clearing REFUSED");

    expect_error(KIND_WRITE, REG_SEAM1, 32'h0000_0020, "SEAM1 write while enabled");
    expect_refused(1'b1, "STATUS after a refused seam write");
    expect_value(REG_SEAM1, 32'd64, "SEAM1 after a refused write");
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");

    expect_error(KIND_READ, WEIGHT_TABLE + 16'h0004, 32'd0, "weight read while enabled");
    expect_refused(1'b1, "STATUS after a refused weight read");
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");

    expect_error(KIND_WRITE, WEIGHT_TABLE + 16'h00FC, 32'd0, "weight write while enabled");
    expect_refused(1'b1, "STATUS after a refused weight write");
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");
    expect_refused(1'b0, "STATUS after the refused accesses");
  endtask

  // ==========================================================================
  // Table reads and front gate wake-up
  // ==========================================================================

  // Unknown where the address was not written, so that no read matches it
  function automatic logic [31:0] setup_value_of(logic [15:0] address);
    logic [31:0] value;
    value = 'x;
    for (int i = 0; i < setup_total; i++) begin
      if (setup_words[i][47:32] == address) begin
        value = setup_words[i][31:0];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] final_value_of(logic [15:0] address);
    for (int i = 0; i < final_total; i++) begin
      if (final_words[i][47:32] == address) begin
        return final_words[i][31:0];
      end
    end
    return 'x;
  endfunction

  task automatic wait_not_draining(input string what);
    logic [31:0] data;
    realtime     limit;
    limit = $realtime + WAIT_LIMIT;
    forever begin
      expect_read(REG_STATUS, data, what);
      if (!data[STATUS_DRAINING] || $realtime > limit) begin
        break;
      end
      repeat (20) @(negedge ring_clk);
    end
    if (data[STATUS_DRAINING]) begin
      fail($sformatf("%s: STATUS.DRAINING stayed high", what));
    end
  endtask

  task automatic timed_read(input logic [15:0] address, input logic [31:0] expected, output int cycles);
    logic [31:0] data;
    expect_read(address, data, "timed table read");
    cycles = int'(ring_response_cycle - ring_request_cycle);
    if (data !== expected) begin
      fail($sformatf("table read of %h gave %h, expected %h", address, data, expected));
    end
  endtask

  // ENABLE is low, and the case has left the tables as its setup wrote them.
  task automatic check_tables();
    logic [15:0] address;
    logic [31:0] lanes [8];

    // Words from the setup
    for (int camera = 0; camera < 4; camera++) begin
      foreach (TABLE_WORDS[i]) begin
        for (int lane = 0; lane < 4; lane++) begin
          address = FFC_TABLE + 16'(4096 * camera + 16 * ((TABLE_WORDS[i] + 17 * camera) % 256) + 4 * lane);
          expect_value(address, setup_value_of(address), "FFC table read");
        end
      end
    end
    foreach (TABLE_WORDS[i]) begin
      for (int lane = 0; lane < 8; lane++) begin
        address = WEIGHT_TABLE + 16'(32 * (TABLE_WORDS[i] % 64) + 4 * lane);
        expect_value(address, setup_value_of(address), "weight table read");
      end
    end

    // Whether an unaligned table access sets REFUSED is left open, so the
    // bit is cleared unread.
    expect_error(KIND_READ, FFC_TABLE + 16'h0102, 32'd0, "unaligned FFC read");
    expect_error(KIND_WRITE, WEIGHT_TABLE + 16'h0041, 32'd0, "unaligned weight write");
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");

    // Lane writes of one word
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = next_random(random_state + 32'(lane));
    end
    address = WEIGHT_TABLE + 16'(32 * STAGED_WEIGHT_WORD);
    for (int lane = 0; lane < 7; lane++) begin
      expect_write(address + 16'(4 * lane), lanes[lane], "weight lane write");
    end
    expect_value(address, setup_value_of(address), "weight lane 0 before the top lane");
    expect_write(address + 16'd28, lanes[7], "weight top lane write");
    for (int lane = 0; lane < 8; lane++) begin
      expect_value(address + 16'(4 * lane), lanes[lane], "weight lane after the top lane");
    end
    address = FFC_TABLE + 16'(4096 * 3 + 16 * STAGED_FFC_WORD);
    for (int lane = 0; lane < 4; lane++) begin
      expect_write(address + 16'(4 * lane), lanes[lane + 4], "FFC lane write");
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_value(address + 16'(4 * lane), lanes[lane + 4], "FFC lane after the top lane");
    end
    expect_refused(1'b0, "STATUS after the table accesses");
  endtask

  // A table access wakes the front gate, which opens one cycle after its
  // enable rises, so the access takes one core cycle longer with the gate
  // closed than with the gate held open by discarded camera lines. With
  // ring_clk at the core period this shows as one ring cycle.
  task automatic check_front_wake();
    logic [15:0] address;
    logic [31:0] data;
    int          closed_cycles;
    int          open_cycles;
    int          taken;
    realtime     limit;

    address = FFC_TABLE + 16'h1230;
    repeat (40) @(negedge ring_clk);
    timed_read(address, setup_value_of(address), closed_cycles);

    fork
      background_traffic();
    join_none
    taken = beats_taken[3];
    limit = $realtime + WAIT_LIMIT;
    while (beats_taken[3] < taken + 64 && $realtime < limit) begin
      @(negedge px_clk);
    end
    expect_read(REG_STATUS, data, "STATUS while lines are discarded");
    if (!data[STATUS_FRONT_OPEN] || data[STATUS_DRAINING]) begin
      fail($sformatf("STATUS %h while disabled lines stream: the front gate should be open and DRAINING low", data));
    end
    timed_read(address, setup_value_of(address), open_cycles);
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(negedge px_clk);
    end

    note($sformatf("FFC read with the front gate closed %0d ring cycles, open %0d", closed_cycles, open_cycles));
    if (gates_open != 0) begin
      note("the wake-up cycle of the FFC read is not judged with the gates held open");
    end else if (ring_half * 2.0 == 2.0 * core_half && closed_cycles != open_cycles + 1) begin
      fail($sformatf("an FFC read took %0d ring cycles with the front gate closed and %0d with it open",
                     closed_cycles, open_cycles));
    end
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic check_idle(input string when);
    access_outcome_t outcome;
    logic [31:0]     data;
    int              shown;
    shown = tvalid_cycles;
    for (int i = 0; i < 8; i++) begin
      #(2500.0);
      ring_read(REG_ID, outcome, data);
      if (outcome != ACCESS_OK || data !== ID_VALUE) begin
        fail($sformatf("idle %s: ID read gave %h (%s)", when, data, outcome_name(outcome)));
      end
    end
    expect_read(REG_STATUS, data, {"idle ", when});
    if (data[STATUS_FRONT_OPEN] || data[STATUS_ENCODE_OPEN] || data[STATUS_BLOB_OPEN]) begin
      fail($sformatf("idle %s: STATUS %h shows an open gate", when, data));
    end
    if (data[STATUS_FLUSH_BUSY] || data[STATUS_DRAINING]) begin
      fail($sformatf("idle %s: STATUS %h shows work in progress", when, data));
    end
    if (tvalid_cycles != shown) begin
      fail($sformatf("idle %s: a descriptor was shown with no camera data", when));
    end
    note($sformatf("idle %s: STATUS %h", when, data));
  endtask

  task automatic check_pass_through();
    logic [63:0] packet;
    bit          sent;
    int          waited;
    packet = {random_state, 16'h0010, 6'h2A, KIND_READ, OTHER_NODE_ADDRESS};
    if (ring_packets_received != ring_packets_consumed) begin
      fail("ring packets arrived with no request outstanding");
      ring_packets_consumed = ring_packets_received;
    end
    ring_send(packet, 1'b0, sent);
    waited = 0;
    while (ring_packets_received == ring_packets_consumed && waited < 40) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (ring_packets_received == ring_packets_consumed) begin
      fail("a packet for another node was not passed on");
    end else begin
      if (ring_packets[ring_packets_consumed % MAX_PACKETS] !== packet) begin
        fail($sformatf("a packet for another node came out as %h, sent %h",
                       ring_packets[ring_packets_consumed % MAX_PACKETS], packet));
      end
      note($sformatf("packet for node %0d passed on %0d ring cycles after it went in", OTHER_NODE_ADDRESS,
                     ring_packet_cycle[ring_packets_consumed % MAX_PACKETS] - ring_request_cycle));
      ring_packets_consumed = ring_packets_consumed + 1;
    end
  endtask

  task automatic run_idle();
    int none [4];
    none = '{0, 0, 0, 0};
    load_case("short", 1'b1);
    ready_mode = READY_RANDOM;
    reset_all(100.0);
    check_idle("after reset");
    run_setup(1'b0);
    check_idle("after setup");
    check_pass_through();
    check_ring_rules();
    check_access_errors();
    time_first_beats = '{1'b1, 1'b1, 1'b1, 1'b1};
    start_compare();
    run_lines(none);
    flush_and_drain();
    check_finals();

    // Disabled
    expect_write(REG_CONTROL, setup_value_of(REG_CONTROL) & ~32'd1, "clear ENABLE after the case");
    wait_not_draining("after ENABLE fell");
    expect_value(REG_LINE_COUNT, final_value_of(REG_LINE_COUNT), "LINE_COUNT after ENABLE fell");
    check_front_wake();
    check_tables();
    expect_value(REG_LINE_COUNT, final_value_of(REG_LINE_COUNT), "LINE_COUNT after disabled lines");
    check_idle("after the case");
  endtask

  // ==========================================================================
  // Run: blobs
  // ==========================================================================

  // The first packet of ten descriptors is held off from its start, so the
  // merger offers the last of them to a full FIFO.
  task automatic hold_first_packet();
    realtime limit;
    limit = $realtime + WAIT_LIMIT;
    while (desc_tvalid !== 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    repeat (FIFO_FILL_CYCLES) @(negedge fab_clk);
    ready_mode = READY_RANDOM;
  endtask

  // Line 8 ends with a run over 194 comb teeth whose roots, after the first,
  // pass through a union still in the merger's write buffer. The packet of
  // line 8 follows the camera 0 start of the last line by 44,874 core cycles
  // in the frozen RTL. Were each of those roots read from the parent table
  // instead, it would cost one more cycle a tooth (193 in all), so the limit
  // lies halfway.
  localparam int COMB_PACKET_CYCLES = 44971;

  int           comb_packet_cycles = 0;

  task automatic time_comb_packet(input int first_sol);
    realtime limit;
    realtime start;
    limit = $realtime + 2.0 * WAIT_LIMIT;
    while (compare_index < expect_total - 2 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    while (desc_tvalid === 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    while (desc_tvalid !== 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if ($realtime >= limit || camera0_sols < first_sol + line_total) begin
      fail("blobs: the packet of the comb line did not arrive");
      return;
    end
    start              = camera0_sol_time[first_sol + line_total - 1];
    comb_packet_cycles = int'(($realtime - start) / (2.0 * core_half));
    note($sformatf("packet of the comb line %0d core cycles after the last line start", comb_packet_cycles));
    if (comb_packet_cycles > COMB_PACKET_CYCLES) begin
      fail($sformatf("blobs: the packet of the comb line came %0d core cycles after the last line start, over %0d",
                     comb_packet_cycles, COMB_PACKET_CYCLES));
    end
  endtask

  task automatic run_blobs();
    load_case("blobs", 1'b1);
    ready_mode = READY_LOW;
    reset_all(100.0);
    run_setup(1'b0);
    fork
      hold_first_packet();
      time_comb_packet(camera0_sols);
    join_none
    run_case_body();
    if (comb_packet_cycles == 0) begin
      fail("blobs: the packet of the comb line was not timed");
    end
  endtask

  // ==========================================================================
  // Run: labels
  // ==========================================================================

  // With the first packet held off, the FIFO fills, and a fab reset clears
  // it with the beat on the port. Only the queued descriptors count in
  // FAB_DISCARDS, and the stream resumes just after them.
  task automatic fab_reset_in_packet();
    realtime limit;
    bit      shown;
    limit = $realtime + WAIT_LIMIT;
    while (desc_tvalid !== 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    repeat (FIFO_FILL_CYCLES) @(negedge fab_clk);
    shown = desc_tvalid === 1'b1;
    if (!shown) begin
      fail("labels: no beat was on the port for the fab reset");
    end

    protocol_armed = 1'b0;
    assert_resets(4'b0100);
    #(50.0);
    release_resets(4'b0100);
    protocol_armed = 1'b1;
    resume_pending = 1'b1;
    ready_mode     = READY_RANDOM;
    note($sformatf("fab reset with beat %0d of the case on the port", compare_index));

    // Skipped beats once the stream resumes
    limit = $realtime + WAIT_LIMIT;
    while (resume_pending && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if (resume_pending || beats_skipped == 0) begin
      fail("labels: the stream did not resume after the fab reset at a later beat of the case");
    end
    fab_discard_extra = beats_skipped - (shown ? 1 : 0);
    note($sformatf("%0d beats were lost in the fab reset, %0d of them queued", beats_skipped, fab_discard_extra));
    if (fab_discard_extra < FIFO_ENTRIES) begin
      fail($sformatf("labels: only %0d descriptors were queued at the fab reset", fab_discard_extra));
    end
  endtask

  task automatic run_labels();
    load_case("labels", 1'b1);
    ready_mode = READY_LOW;
    reset_all(100.0);
    run_setup(1'b0);
    fork
      fab_reset_in_packet();
    join_none
    run_case_body();
  endtask

  // ==========================================================================
  // Run: flush
  // ==========================================================================

  task automatic read_line_count(output int count);
    logic [31:0] data;
    expect_read(REG_LINE_COUNT, data, "LINE_COUNT read");
    count = int'(data[15:0]);
  endtask

  task automatic wait_sol(input int camera, input int sols);
    realtime limit;
    limit = $realtime + WAIT_LIMIT;
    while (sol_count[camera] < sols && $realtime < limit) begin
      @(negedge px_clk);
    end
    if (sol_count[camera] < sols) begin
      fail($sformatf("camera %0d did not reach line start %0d", camera, sols));
    end
  endtask

  // ENABLE falls while a line streams. That line completes and scores the
  // line before it, DRAINING refuses table and seam writes meanwhile, later
  // lines are discarded, and a flush while disabled scores the last line.
  task automatic check_enable_cleared_mid_line();
    logic [31:0] data;
    logic [31:0] control;
    int          count_start;
    int          count_drained;
    int          count_end;
    bit          done;

    control      = final_value_of(REG_CONTROL);
    sink_compare = 1'b0;
    fork
      background_traffic();
    join_none

    // Into the second line, which scores the first
    wait_sol(3, sol_count[3] + 2);
    #(MID_LINE_DELAY);
    read_line_count(count_start);
    expect_write(REG_CONTROL, control & ~32'd1, "clear ENABLE during a line");
    expect_read(REG_STATUS, data, "STATUS after ENABLE fell");
    if (!data[STATUS_DRAINING]) begin
      fail($sformatf("STATUS %h shows no DRAINING while the line in progress completes", data));
    end
    expect_error(KIND_WRITE, FFC_TABLE + 16'h0F0C, 32'd0, "FFC write while draining");
    expect_error(KIND_WRITE, REG_SEAM0, 32'd64, "SEAM0 write while draining");
    expect_refused(1'b1, "STATUS after writes while draining");
    wait_not_draining("after ENABLE fell during a line");
    read_line_count(count_drained);
    if (count_drained != count_start + 1) begin
      fail($sformatf("LINE_COUNT went from %0d to %0d after ENABLE fell during a line, not by one",
                     count_start, count_drained));
    end

    // Disabled lines
    wait_sol(0, sol_count[0] + 1);
    read_line_count(count_end);
    if (count_end != count_drained) begin
      fail($sformatf("LINE_COUNT went from %0d to %0d while lines were discarded", count_drained, count_end));
    end
    expect_write(REG_STATUS, 32'd1 << STATUS_REFUSED, "STATUS write to clear REFUSED");
    expect_write(REG_SEAM0, 32'd64, "SEAM0 write while disabled");
    expect_write(REG_COMMAND, COMMAND_FLUSH, "flush while disabled");
    wait_flush_done(done);
    read_line_count(count_end);
    if (count_end != count_drained + 1) begin
      fail($sformatf("LINE_COUNT went from %0d to %0d at a flush while disabled, not by one",
                     count_drained, count_end));
    end
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(negedge px_clk);
    end
    note($sformatf("ENABLE fell at LINE_COUNT %0d, the line in progress made it %0d, the flush %0d",
                   count_start, count_drained, count_end));
  endtask

  task automatic run_flush();
    run_case("flush", READY_RANDOM);
    check_enable_cleared_mid_line();
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    run_case("framing", READY_RANDOM);
    expect_write(REG_COMMAND, COMMAND_CLEAR, "CLEAR_COUNTERS after the case");
    for (logic [15:0] address = FIRST_COUNTER; address <= LAST_COUNTER; address += 16'd4) begin
      expect_value(address, 32'd0, "counter after CLEAR_COUNTERS");
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    load_case("labels", 1'b1);
    ready_mode    = READY_STRETCH;
    stretch_high  = 1'b0;
    stretch_phase = 0;
    stretch_done  = 0;
    reset_all(100.0);
    run_setup(1'b0);
    run_case_body();
    note($sformatf("longest wait of a camera beat for camN_ready: %0d px_clk cycles", longest_camera_wait));
    note($sformatf("%0d stretches of desc_tready low were applied", stretch_done));
    if (stretch_done < STRETCH_MINIMUM) begin
      fail($sformatf("backpressure: %0d stretches held a beat off, not %0d", stretch_done, STRETCH_MINIMUM));
    end
    if (longest_camera_wait < STALL_WAIT) begin
      fail($sformatf("backpressure: the longest camera wait of %0d px_clk cycles shows no stall from the port",
                     longest_camera_wait));
    end
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================

  // test_mode is high and scan_en low from time 0, so the whole case runs in
  // capture on scan_clk with the reset synchronizers bypassed.
  task automatic run_test_mode();
    load_case("short", 1'b1);
    ready_mode = READY_RANDOM;
    @(negedge core_clk);
    reset_all(100.0);

    // Ring access
    expect_value(REG_ID, ID_VALUE, "ID in test mode");
    expect_write(REG_HEIGHT_LIMIT, 32'h0000_1234, "HEIGHT_LIMIT in test mode");
    expect_value(REG_HEIGHT_LIMIT, 32'h0000_1234, "HEIGHT_LIMIT in test mode");

    run_setup(1'b0);
    run_case_body();
  endtask

  // ==========================================================================
  // Run: reset_sweep
  // ==========================================================================

  int           trials          = 0;
  int           trial_outcomes [4][3];

  task automatic probe_write_checked(input logic [15:0] address, input logic [31:0] value);
    access_outcome_t outcome;
    logic [31:0]     data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_write(address, value, outcome);
      if (outcome == ACCESS_OK) break;
      wait_core_ready("probe write");
    end
    if (outcome != ACCESS_OK) begin
      fail($sformatf("probe write of %h to %h got %s", value, address, outcome_name(outcome)));
    end
    expect_read(address, data, "probe read");
    if (data !== value) begin
      fail($sformatf("%h reads %h after writing %h", address, data, value));
    end
  endtask

  // Access length in ring cycles
  task automatic measure_access(input logic [15:0] address, output int cycles);
    access_outcome_t outcome;
    ring_write(address, 32'h0000_4567, outcome);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("write to %h for timing got %s", address, outcome_name(outcome)));
    end
    cycles = int'(ring_response_cycle - ring_request_cycle) + 8;
  endtask

  function automatic logic [31:0] written_bits(logic [15:0] address);
    return (address == REG_HEIGHT_LIMIT) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  endfunction

  // A core reset clears HEIGHT_LIMIT and keeps the table words. A trial with
  // a core reset therefore hits an access to a table word and makes its
  // final write to another word, so that the target still shows whether
  // that access was made. After the flat-field word the final write goes to
  // HEIGHT_LIMIT and after the weight word to the flat-field word, so that a
  // register and a table write both follow a core reset.
  function automatic logic [15:0] final_word_of(logic [15:0] address, bit core);
    if (!core) begin
      return address;
    end
    return (address == FFC_PROBE_ADDRESS) ? REG_HEIGHT_LIMIT : FFC_PROBE_ADDRESS;
  endfunction

  // Words of a ring trial once the core answers. A write answered ok must
  // have been made, and one answered with an error or lost at most once. A
  // read answered ok must carry the target's value, and a write answered
  // with an error or lost in the first cycle after the reset has no effect.
  task automatic check_trial_words(input string what, input string after, input bit read,
                                   input logic [15:0] address, input logic [15:0] final_address,
                                   input access_outcome_t hit_outcome, input access_outcome_t final_outcome,
                                   input logic [31:0] old_value, input logic [31:0] new_value,
                                   input logic [31:0] hit_data, input logic [31:0] final_value);
    logic [31:0] data;
    logic [31:0] again;

    if (read && hit_outcome == ACCESS_OK && hit_data !== old_value) begin
      fail($sformatf("%s: the read was answered ok with %h, but %h holds %h", what, hit_data, address, old_value));
    end

    repeat (20) @(negedge ring_clk);
    wait_core_ready(what);

    // Word of the final write
    if (final_address != address) begin
      expect_read(final_address, data, "read after a reset trial");
      if (final_outcome == ACCESS_OK) begin
        if (data !== final_value) begin
          fail($sformatf("%s: the write after the %s was acknowledged, but %h is read, not %h",
                         what, after, data, final_value));
        end
      end else if (final_address == REG_HEIGHT_LIMIT) begin
        if (data !== 32'd0) begin
          fail($sformatf("%s: %h is read after the %s, not the reset value 0", what, data, after));
        end
      end else if (data === final_value) begin
        fail($sformatf("%s: the write after the %s got %s, but %h holds its data %h",
                       what, after, outcome_name(final_outcome), final_address, data));
      end
    end

    // Target
    expect_read(address, data, "read after a reset trial");
    if (final_address == address && final_outcome == ACCESS_OK) begin
      if (data !== final_value) begin
        fail($sformatf("%s: the write after the %s was acknowledged, but %h is read, not %h",
                       what, after, data, final_value));
      end
    end else if (read) begin
      if (data !== old_value) begin
        fail($sformatf("%s: %h is read after the read, not the old %h", what, data, old_value));
      end
    end else if (hit_outcome == ACCESS_OK) begin
      if (data !== new_value) begin
        fail($sformatf("%s: the write was acknowledged, but %h is read, not %h", what, data, new_value));
      end
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("%s: %h is read, neither the old %h nor the new %h", what, data, old_value, new_value));
    end

    repeat (40) @(negedge ring_clk);
    expect_read(address, again, "second read after a reset trial");
    if (again !== data) begin
      fail($sformatf("%s: %h changed to %h with no access", what, data, again));
    end
  endtask

  // One trial: write old to the target, then read it or write new to it
  // with a reset asserted at ring cycle offset of that access, then write
  // final in the first cycle after the reset ends.
  task automatic reset_trial(input bit core, input bit read, input logic [15:0] address, input int offset);
    access_outcome_t hit_outcome;
    access_outcome_t final_outcome;
    logic [15:0]     final_address;
    logic [31:0]     old_value;
    logic [31:0]     new_value;
    logic [31:0]     final_value;
    logic [31:0]     hit_data;
    logic [31:0]     unused;
    string           access;
    string           what;

    access = "write to";
    if (read) begin
      access = "read of";
    end
    final_address = final_word_of(address, core);
    old_value     = (32'(random_below(32'hFFFF_FFFF)) & written_bits(address)) | 32'd1;
    new_value     = (32'(random_below(32'hFFFF_FFFF)) & written_bits(address)) | 32'd2;
    final_value   = (32'(random_below(32'hFFFF_FFFF)) & written_bits(final_address)) | 32'd4;
    what          = $sformatf("%s reset at cycle %0d of a %s %h", core ? "core" : "ring", offset, access, address);

    // Old value
    probe_write_checked(address, old_value);

    // The write after the reset starts at the falling edge where it ends.
    fork
      ring_access(read ? KIND_READ : KIND_WRITE, address, read ? 32'd0 : new_value, 1'b0, hit_outcome, hit_data);
      begin
        @(negedge ring_clk);
        repeat (offset) @(negedge ring_clk);
        if (core) begin
          assert_resets(4'b0001);
          #(100.0);
          while (ring_busy) begin
            @(negedge ring_clk);
          end
          @(negedge ring_clk);
          release_resets(4'b0001);
        end else begin
          assert_resets(4'b1000);
          #(100.0);
          @(negedge ring_clk);
          release_resets(4'b1000);
          ring_cancel_count = ring_cancel_count + 1;
        end
        ring_access(KIND_WRITE, final_address, final_value, 1'b1, final_outcome, unused);
      end
    join
    // The ring node leaves its reset a few cycles after the port does, so a
    // request started in the first cycle after a ring reset may be lost. It
    // must then have no effect, which the reads below check.
    if (core && final_outcome == ACCESS_LOST) begin
      fail($sformatf("%s: the access after the reset was not answered", what));
    end
    check_trial_words(what, "reset", read, address, final_address, hit_outcome, final_outcome,
                      old_value, new_value, hit_data, final_value);

    // Tally
    if (read) begin
      trial_outcomes[3][hit_outcome] = trial_outcomes[3][hit_outcome] + 1;
    end else begin
      trial_outcomes[core ? 0 : 1][hit_outcome] = trial_outcomes[core ? 0 : 1][hit_outcome] + 1;
    end
    trial_outcomes[2][final_outcome] = trial_outcomes[2][final_outcome] + 1;
    trials = trials + 1;
  endtask

  // Ring trials in each ring cycle of the access. A core reset hits a write
  // to and a read of the flat-field and the weight word, and a ring reset a
  // write to HEIGHT_LIMIT and to the weight word.
  task automatic ring_reset_trials();
    logic [15:0] targets [3];
    int          cycles;
    trial_outcomes = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    targets        = '{REG_HEIGHT_LIMIT, FFC_PROBE_ADDRESS, PROBE_ADDRESS};
    for (int target = 0; target < 3; target++) begin
      measure_access(targets[target], cycles);
      note($sformatf("a write to %h takes %0d ring cycles", targets[target], cycles));
      if (targets[target] != REG_HEIGHT_LIMIT) begin
        for (int offset = 0; offset < cycles; offset++) begin
          reset_trial(1'b1, 1'b0, targets[target], offset);
        end
        for (int offset = 0; offset < cycles; offset++) begin
          reset_trial(1'b1, 1'b1, targets[target], offset);
        end
      end
      if (targets[target] != FFC_PROBE_ADDRESS) begin
        for (int offset = 0; offset < cycles; offset++) begin
          reset_trial(1'b0, 1'b0, targets[target], offset);
        end
      end
    end
    note($sformatf("%0d ring trials", trials));
    note($sformatf("writes hit by a core reset: ok %0d, error %0d, lost %0d",
                   trial_outcomes[0][ACCESS_OK], trial_outcomes[0][ACCESS_ERROR], trial_outcomes[0][ACCESS_LOST]));
    note($sformatf("reads hit by a core reset: ok %0d, error %0d, lost %0d",
                   trial_outcomes[3][ACCESS_OK], trial_outcomes[3][ACCESS_ERROR], trial_outcomes[3][ACCESS_LOST]));
    note($sformatf("writes hit by a ring reset: ok %0d, error %0d, lost %0d",
                   trial_outcomes[1][ACCESS_OK], trial_outcomes[1][ACCESS_ERROR], trial_outcomes[1][ACCESS_LOST]));
    note($sformatf("writes right after a reset: ok %0d, error %0d, lost %0d",
                   trial_outcomes[2][ACCESS_OK], trial_outcomes[2][ACCESS_ERROR], trial_outcomes[2][ACCESS_LOST]));
  endtask

  // --------------------------------------------------------------------------
  // Camera FIFO trials
  // --------------------------------------------------------------------------

  // The sol word of a line is written into the camera FIFO, and write_gray
  // moves, at the px_clk edge after the handshake of its beat. The core side
  // sees the pointer after its two synchronizer stages, registers the read
  // request in the next cycle, and holds the word in its head register two
  // cycles later. The read pointer then returns through two px_clk stages,
  // and the free count reaches the ready flop at one px_clk edge more. That
  // is 5 core cycles and 3 px_clk cycles, 29 ns, so a reset is started in
  // each of the 32 core cycles from the sending edge. Only px_rst_n and
  // core_rst_n reset this crossing, so fab and ring resets are not swept here.
  localparam int CAMERA_WINDOW  = 32;

  // From a release, the px side takes four px_clk edges to leave its reset
  // and one more to raise camN_ready.
  localparam int READY_RETURN   = 6;

  int           camera_trials   = 0;

  function automatic bit cameras_in_step();
    return sol_count[0] == sol_count[1] && sol_count[0] == sol_count[2] && sol_count[0] == sol_count[3];
  endfunction

  task automatic wait_cameras_ready(input string what);
    int waited;
    waited = 0;
    @(negedge px_clk);
    while (!(cam_ready[0] === 1'b1 && cam_ready[1] === 1'b1 && cam_ready[2] === 1'b1 && cam_ready[3] === 1'b1)
           && waited < READY_RETURN) begin
      @(negedge px_clk);
      waited = waited + 1;
    end
    if (waited >= READY_RETURN) begin
      fail($sformatf("%s: camN_ready was not high on every camera %0d px_clk cycles after the release (%0d%0d%0d%0d)",
                     what, READY_RETURN, cam_ready[0], cam_ready[1], cam_ready[2], cam_ready[3]));
    end
  endtask

  task automatic send_camera_lines(input int line);
    fork
      send_whole_line(0, line, 1'b0);
      send_whole_line(1, line, 1'b0);
      send_whole_line(2, line, 1'b0);
      send_whole_line(3, line, 1'b0);
    join
  endtask

  // The pipeline is disabled, so the stitcher drains every FIFO at once and
  // a whole line takes 512 px_clk cycles. The first line after the release
  // must be taken whole, its first beats at the full rate.
  task automatic camera_trial(input bit core, input int offset);
    logic [3:0] mask;
    int         line;
    int         sols;
    string      what;
    mask = core ? 4'b0001 : 4'b0010;
    line = camera_trials % line_total;
    what = $sformatf("%s reset %0d core cycles after a camera FIFO write", core ? "core" : "px", offset);
    if (!cameras_in_step()) begin
      fail($sformatf("%s: the cameras are not in step before it (%0d %0d %0d %0d)",
                     what, sol_count[0], sol_count[1], sol_count[2], sol_count[3]));
    end
    sols = sol_count[0];

    // Line cut by the reset
    fork
      send_camera_lines(line);
      begin
        wait (sol_count[0] != sols);
        #(3.0 * px_half);
        @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        camera_abort = 1'b1;
        assert_resets(mask);
        #(50.0);
        release_resets(mask);
      end
    join
    camera_abort = 1'b0;

    // First line after the release
    wait_cameras_ready(what);
    time_first_beats = '{1'b1, 1'b1, 1'b1, 1'b1};
    send_camera_lines((line + 1) % line_total);
    if (!cameras_in_step()) begin
      fail($sformatf("%s: the cameras are out of step after the first line (%0d %0d %0d %0d)",
                     what, sol_count[0], sol_count[1], sol_count[2], sol_count[3]));
    end
    camera_trials = camera_trials + 1;
  endtask

  task automatic camera_reset_trials();
    for (int offset = 0; offset < CAMERA_WINDOW; offset++) begin
      camera_trial(1'b0, offset);
    end
    for (int offset = 0; offset < CAMERA_WINDOW; offset++) begin
      camera_trial(1'b1, offset);
    end
    wait_core_ready("after the camera trials");
    note($sformatf("%0d camera FIFO trials", camera_trials));
  endtask

  // --------------------------------------------------------------------------
  // Descriptor trials
  // --------------------------------------------------------------------------

  // With the port held and the descriptor FIFO full, a one-beat ready pulse
  // takes the shown beat at a fab_clk edge and loads the FIFO head into the
  // port register. The read pointer reaches the core side after two core_clk
  // stages, desc_ready rises a cycle later, the merger writes the next
  // descriptor in the cycle after, and its write pointer reaches the fab
  // side after two fab_clk stages. That is 4 core cycles and 2 fab_clk
  // cycles, 6.5 ns, so a reset is started in each of the 10 core cycles from
  // the pulse edge. Only fab_rst_n and core_rst_n reset this crossing.
  localparam int DESCRIPTOR_WINDOW = 10;
  localparam int QUEUE_FILL_CYCLES = 200;

  int           descriptor_trials = 0;

  task automatic wait_shown_beat(input string what);
    realtime limit;
    limit = $realtime + WAIT_LIMIT;
    while (desc_tvalid !== 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if (desc_tvalid !== 1'b1) begin
      fail($sformatf("%s: no descriptor was shown on the port", what));
    end
  endtask

  // One beat taken, returning at the rising edge that takes it
  task automatic take_one_beat();
    ready_mode = READY_ONE;
    wait (ready_mode != READY_ONE);
    #(fab_half);
  endtask

  // A fab reset loses the beat on the port and discards the queued ones,
  // which FAB_DISCARDS counts. The stream must resume at a later beat of the
  // case, with exactly those beats missing.
  task automatic descriptor_fab_trial(input int offset);
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    int          queued;
    string       what;
    what = $sformatf("fab reset %0d core cycles after a descriptor FIFO read", offset);

    wait_shown_beat(what);
    repeat (QUEUE_FILL_CYCLES) @(negedge fab_clk);
    expect_read(REG_FAB_DISCARDS, counted_before, what);

    // Pulse and reset
    take_one_beat();
    @(negedge core_clk);
    repeat (offset) @(negedge core_clk);
    protocol_armed = 1'b0;
    assert_resets(4'b0100);
    #(50.0);
    release_resets(4'b0100);
    protocol_armed = 1'b1;

    // First descriptor after the release
    beats_skipped  = -1;
    resume_pending = 1'b1;
    wait_shown_beat(what);
    take_one_beat();
    if (resume_pending || beats_skipped < 1) begin
      fail($sformatf("%s: the first beat after it is not a later beat of the case", what));
      return;
    end
    queued = beats_skipped - 1;
    if (queued < FIFO_ENTRIES - 1) begin
      fail($sformatf("%s: only %0d descriptors were queued", what, queued));
    end
    expect_read(REG_FAB_DISCARDS, counted_after, what);
    if (counted_after - counted_before != 32'(queued)) begin
      fail($sformatf("%s: FAB_DISCARDS rose by %0d, but %0d queued descriptors were lost",
                     what, counted_after - counted_before, queued));
    end
    fab_discard_extra = fab_discard_extra + queued;
    descriptor_trials = descriptor_trials + 1;
  endtask

  task automatic descriptor_fab_trials();
    for (int offset = 0; offset < DESCRIPTOR_WINDOW; offset++) begin
      descriptor_fab_trial(offset);
    end
    note($sformatf("%0d descriptor trials, %0d queued descriptors discarded", descriptor_trials, fab_discard_extra));
    ready_mode = READY_RANDOM;
  endtask

  task automatic run_reset_sweep();
    load_case("labels", 1'b1);
    ready_mode = READY_HIGH;
    reset_all(100.0);
    ring_reset_trials();
    camera_reset_trials();

    // Case with the descriptor trials in its first packet
    ready_mode = READY_LOW;
    run_setup(1'b0);
    fork
      descriptor_fab_trials();
    join_none
    run_case_body();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  function automatic int last_packet_beats();
    int beats;
    beats = 0;
    for (int i = expect_total - 2; i >= 0 && !expect_words[i][128]; i--) begin
      beats = beats + 1;
    end
    return beats + 1;
  endfunction

  task automatic run_core_reset();
    logic [31:0] data;
    realtime     limit;
    int          held_after;
    bit          flush_queued;
    load_case("short", 1'b1);
    ready_mode     = READY_UNTIL_OPEN;
    open_beat_held = 1'b0;
    reset_all(100.0);
    run_setup(1'b0);

    // Traffic until an open packet shows
    sink_compare  = 1'b0;
    capture_total = 0;
    fork
      background_traffic();
    join_none
    limit = $realtime + WAIT_LIMIT;
    while (!open_beat_held && traffic_lines < line_total && $realtime < limit) begin
      @(negedge fab_clk);
    end

    // Where the case has no packet of two beats before its flush, a flush
    // in mid-traffic gives one, and its last beat waits in the FIFO.
    flush_queued = 1'b0;
    if (!open_beat_held) begin
      expect_write(REG_COMMAND, COMMAND_FLUSH, "flush before the core reset");
      wait_flush_done(flush_queued);
    end
    while (!open_beat_held && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if (!open_beat_held) begin
      fail("core_reset: no beat of an open packet was shown, so the abort check cannot run");
      ready_mode = READY_LOW;
      limit = $realtime + WAIT_LIMIT;
      while (desc_tvalid !== 1'b1 && $realtime < limit) begin
        @(negedge fab_clk);
      end
      shown_data = desc_tdata;
      shown_last = desc_tlast;
    end

    // Cameras 0 and 1 ahead
    hold_late_cameras = 1'b1;
    limit = $realtime + WAIT_LIMIT;
    while (!(sol_count[0] > sol_count[2] && sol_count[1] > sol_count[3]) && $realtime < limit) begin
      @(negedge px_clk);
    end
    if (!(sol_count[0] > sol_count[2] && sol_count[1] > sol_count[3])) begin
      fail("core_reset: the cameras could not be put out of step before the reset");
    end
    note($sformatf("core reset with beat %h/%0d shown, camera lines %0d %0d %0d %0d",
                   shown_data, shown_last, sol_count[0], sol_count[1], sol_count[2], sol_count[3]));

    // RING_STATUS is answered by the node while the core is in reset, and
    // a register access is refused at once.
    @(negedge core_clk);
    camera_abort = 1'b1;
    assert_resets(4'b0001);
    fork
      begin
        #(100.0);
      end
      begin
        repeat (RESET_EDGES + 1) @(negedge ring_clk);
        expect_read(REG_RING_STATUS, data, "RING_STATUS during the core reset");
        if (!data[RING_STATUS_IN_RESET]) begin
          fail($sformatf("RING_STATUS %h during the core reset does not show the core half in reset", data));
        end
        expect_error(KIND_READ, REG_ID, 32'd0, "ID read during the core reset");
      end
    join
    release_resets(4'b0001);
    while (traffic_running) begin
      @(negedge px_clk);
    end
    hold_late_cameras = 1'b0;
    camera_abort      = 1'b0;

    // Shown beat, then abort beat
    repeat (400) @(negedge fab_clk);
    if (desc_tvalid !== 1'b1 || desc_tdata !== shown_data || desc_tlast !== shown_last) begin
      fail($sformatf("core_reset: the shown beat did not stay over the reset (tvalid %0d, %h/%0d)",
                     desc_tvalid, desc_tdata, desc_tlast));
    end
    capture_total = 0;
    ready_mode    = READY_HIGH;
    repeat (2000) @(negedge fab_clk);
    held_after = capture_total;
    if (held_after == 0 || capture_beats[0] !== {shown_last, shown_data}) begin
      fail("core_reset: the shown beat was not delivered first after the reset");
    end
    if (!shown_last && (held_after < 2 || !capture_beats[1][DESC_ABORT] || !capture_beats[1][128])) begin
      fail("core_reset: no abort beat with tlast followed the open packet");
    end
    if (held_after > 2 || (held_after == 2 && !capture_beats[1][DESC_ABORT])) begin
      fail($sformatf("core_reset: %0d beats came out after the reset, at most the shown beat and one abort were expected",
                     held_after));
    end
    if (held_after >= 2) begin
      note($sformatf("abort beat %h, %0d descriptors discarded", capture_beats[1][127:0], capture_beats[1][119:112]));
    end
    // The flush packet waits whole in the FIFO behind its first beat, and
    // the cameras are held before a later line could close a blob.
    if (flush_queued && held_after >= 2 && capture_beats[1][119:112] != 8'(last_packet_beats() - 1)) begin
      fail($sformatf("core_reset: the abort beat counts %0d discarded descriptors, but %0d flush beats were queued",
                     capture_beats[1][119:112], last_packet_beats() - 1));
    end

    // One core reset can discard no more than the FIFO and the merger hold.
    if (held_after >= 2 && capture_beats[1][119:112] > 8'(FIFO_ENTRIES + 1)) begin
      fail($sformatf("core_reset: the abort beat counts %0d discarded descriptors, more than the FIFO and merger hold",
                     capture_beats[1][119:112]));
    end

    // Case with cameras out of step. The tables keep their contents
    // through the core reset, so only the registers are written again.
    wait_core_ready("after the core reset");
    ready_mode = READY_RANDOM;
    run_setup(1'b1);
    if (sol_count[0] == sol_count[2]) begin
      fail("core_reset: the cameras restart in step, so line alignment is not shown");
    end
    run_case_body();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Assert the resets picked by mask (core, px, fab, ring) for exactly 50 ns,
  // timed to end on a falling ring_clk edge, and start an access on that edge.
  // With in_response set, the reset begins while a response leaves the node.
  task automatic pulse_resets(input logic [3:0] mask, input string name, input bit in_response);
    access_outcome_t outcome;
    logic [31:0]     data;
    logic [63:0]     request [];
    longint          first_cycle;
    longint          last_cycle;
    realtime         lead;
    realtime         start;
    realtime         held;
    int              cycles;
    int              waited;
    int              judged;
    string           when;

    // Start on a ring edge
    if (in_response) begin
      request    = new [1];
      request[0] = ring_packet(NODE_ADDRESS, KIND_READ, 6'h3F, REG_ID, 32'd0);
      ring_drive(request, 8, first_cycle, last_cycle);
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("%s reset: no response left the node to cut", name));
      end
    end else begin
      #(real'(random_below(20000)) / 1000.0);
      @(negedge ring_clk);
    end
    cycles = int'($ceil(50.0 / (2.0 * ring_half)));
    lead   = cycles * 2.0 * ring_half - 50.0;
    #(lead);
    start  = $realtime;
    judged = ring_reset_checks;

    // Pulse
    if (mask[0] || mask[1]) camera_abort = 1'b1;
    if (mask[2]) protocol_armed = 1'b0;
    assert_resets(mask);
    repeat (cycles) @(negedge ring_clk);
    release_resets(mask);
    held           = $realtime - start;
    protocol_armed = 1'b1;
    if (in_response && ring_reset_checks == judged) begin
      fail($sformatf("%s reset: ring_out_valid was not judged during the reset", name));
    end

    // Access at the release
    ring_access(KIND_READ, REG_ID, 32'd0, 1'b1, outcome, data);
    when = in_response ? " from inside a response" : "";
    note($sformatf("%s reset held %0.3f ns%s: access in the first cycle after it got %s",
                   name, held, when, outcome_name(outcome)));
    if (outcome == ACCESS_OK && data !== ID_VALUE) begin
      fail($sformatf("%s reset: ID read right after it gave %h", name, data));
    end
    if (outcome == ACCESS_LOST && !mask[3]) begin
      fail($sformatf("%s reset: the access right after it was not answered", name));
    end
    if (outcome == ACCESS_ERROR && !mask[0] && !mask[3]) begin
      fail($sformatf("%s reset: the access right after it was refused", name));
    end
    repeat (20) @(negedge ring_clk);
    wait_core_ready({"after the ", name, " reset"});
  endtask

  task automatic wait_for_shown_beat(input string name);
    realtime limit;
    limit = $realtime + WAIT_LIMIT;
    while (desc_tvalid !== 1'b1 && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if (desc_tvalid !== 1'b1) begin
      note($sformatf("no descriptor was on the port when the %s reset began", name));
    end
  endtask

  task automatic restart_traffic();
    while (traffic_running) begin
      @(negedge px_clk);
    end
    camera_abort = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  task automatic expect_camera_progress(input string name);
    int      taken_before;
    realtime limit;
    taken_before = beats_taken[0] + beats_taken[1] + beats_taken[2] + beats_taken[3];
    limit  = $realtime + WAIT_LIMIT;
    while (beats_taken[0] + beats_taken[1] + beats_taken[2] + beats_taken[3] < taken_before + 64 && $realtime < limit) begin
      @(negedge px_clk);
    end
    if (beats_taken[0] + beats_taken[1] + beats_taken[2] + beats_taken[3] < taken_before + 64) begin
      fail($sformatf("the cameras did not resume after the %s reset", name));
    end
  endtask

  task automatic run_resets();
    // Random bench inputs
    load_case("short", 1'b1);
    ready_mode = READY_RANDOM;
    for (int camera = 0; camera < 4; camera++) begin
      cam_data[camera]  = next_random(random_state + camera);
      cam_valid[camera] = random_state[camera];
      cam_sol[camera]   = random_state[camera + 4];
      cam_eol[camera]   = random_state[camera + 8];
    end
    ring_in_data  = random_state[23:16];
    ring_in_valid = random_state[24];
    desc_tready   = random_state[25];

    // All four resets for 50 ns
    assert_resets(4'b1111);
    #(40.0);
    for (int camera = 0; camera < 4; camera++) begin
      cam_valid[camera] = 1'b0;
    end
    ring_in_valid = 1'b0;
    #(10.0);
    release_resets(4'b1111);
    outputs_judged = 1'b1;
    protocol_armed = 1'b1;
    sink_armed     = 1'b1;
    repeat (10) @(negedge ring_clk);
    wait_core_ready("after the first reset");
    run_setup(1'b0);

    // Each reset alone, then all
    sink_compare = 1'b0;
    restart_traffic();
    #(5000.0);

    pulse_resets(4'b0010, "px", 1'b0);
    restart_traffic();
    expect_camera_progress("px");

    wait_for_shown_beat("fab");
    pulse_resets(4'b0100, "fab", 1'b0);
    expect_camera_progress("fab");

    pulse_resets(4'b1000, "ring", 1'b1);
    expect_camera_progress("ring");

    pulse_resets(4'b0001, "core", 1'b0);
    restart_traffic();
    expect_camera_progress("core");
    run_setup(1'b1);
    #(5000.0);

    pulse_resets(4'b1111, "all", 1'b1);
    while (traffic_running) begin
      @(negedge px_clk);
    end
    camera_abort = 1'b0;

    // Whole case after the resets. The tables keep their contents through
    // every reset, so only the registers are written again.
    run_setup(1'b1);
    run_case_body();
  endtask

  `include "reset_rules.svh"
  `include "test_mode_rules.svh"
  `include "reset_answer_rules.svh"
  `include "seam_and_enable_rules.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int           ring_period_ps = 10000;

  // +test=a,b runs the cases a and b in turn, each from a full reset
  task automatic run_case_list(input string names);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name  = names.substr(start, i - 1);
        start = i + 1;
        if (name != "" && file_exists({"tests/cases/", name, "/setup.hex"})) begin
          run_case(name, READY_RANDOM);
          note($sformatf("case %s: %0d of %0d descriptor beats compared, %0d mismatches",
                         name, compare_index, expect_total, beat_mismatches));
        end else begin
          fail($sformatf("unknown test %s", name));
          return;
        end
      end
    end
  endtask

  function automatic void finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total    = errors + protocol_violations;

    // Summary
    $display("SUMMARY test=%s case=%s seed=%0d", test_name, case_name, seed);
    $display("SUMMARY beats received %0d, compared %0d of %0d, mismatches %0d",
             beats_received, compare_index, expect_total, beat_mismatches);
    $display("SUMMARY setup writes failed %0d, final reads %0d, failed %0d",
             setup_failures, final_total, final_failures);
    $display("SUMMARY ring accesses %0d, error responses %0d, lost %0d, refused events %0d, short packets %0d",
             ring_accesses, ring_errors_seen, ring_lost_seen, event_errors, ring_fragments);
    $display("SUMMARY output cycles judged in fab reset %0d, in ring reset %0d",
             fab_reset_checks, ring_reset_checks);
    $display("SUMMARY waits of the first %0d beats of the first case line: %0d %0d %0d %0d",
             FIRST_BEATS, first_beat_waits[0], first_beat_waits[1], first_beat_waits[2], first_beat_waits[3]);
    $display("SUMMARY protocol violations %0d, reset violations %0d, errors %0d, time %0.1f us",
             protocol_violations, reset_violations, errors, $realtime / 1000.0);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endfunction

  initial begin
    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state       = next_random(32'h9E37_79B9 ^ seed);
    ready_random_state = next_random(32'h7F4A_7C15 ^ seed);

    // +ring_period_ps=N runs ring_clk faster to shorten table loading. The
    // workload keeps the nominal 10 ns, since its activity gives the power.
    if ($value$plusargs("ring_period_ps=%d", ring_period_ps)) begin
      if (test_name == "workload") begin
        note("+ring_period_ps is ignored in the workload run");
        ring_period_ps = 10000;
      end
    end
    ring_half = real'(ring_period_ps) / 2000.0;

    // Every domain on scan_clk
    if (test_name == "test_mode") begin
      test_mode  = 1'b1;

      // The functional clock ports are held high, not low, so that a clock
      // mux that still passes its functional input stops the design.
      core_clk_port = 1'b1;
      px_clk_port   = 1'b1;
      fab_clk_port  = 1'b1;
      ring_clk_port = 1'b1;
      core_half  = scan_half;
      px_half    = scan_half;
      fab_half   = scan_half;
      ring_half  = scan_half;
      core_phase = scan_phase;
      px_phase   = scan_phase;
      fab_phase  = scan_phase;
      ring_phase = scan_phase;

      // The core runs ten times slower on scan_clk and the cameras barely
      // slower, so a line and a flush take ten times as long, and a camera
      // held off while the others are read waits about eight times as many
      // of its own cycles.
      camera_timeout = 10 * CAMERA_TIMEOUT;
      wait_limit     = 10 * WAIT_LIMIT;
    end

    // +gates_open=1 raises scan_en with test_mode low, which holds every
    // clock gate open at its test enable while the root gate enables still
    // mask the stream handshakes and drive STATUS. Only the RTL takes it.
    if ($value$plusargs("gates_open=%d", gates_open) && gates_open != 0) begin
      scan_en = 1'b1;
      note("root clock gates held open by scan_en");
    end

    // Random clock phases
    if (test_name == "resets" || test_name == "reset_sweep" || test_name == "reset_rules"
        || test_name == "reset_rules_alone") begin
      core_phase = real'(random_below(1000)) / 1000.0;
      px_phase   = real'(random_below(8000)) / 1000.0;
      fab_phase  = real'(random_below(1250)) / 1000.0;
      ring_phase = real'(random_below(10000)) / 1000.0;
    end

    // Clocks and watchdog
    clocks_on = 1'b1;
    fork
      begin
        #(WATCHDOG);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, WATCHDOG / 1000.0));
        finish_run();
      end
    join_none

    // Run selection
    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "framing":      run_framing();
      "flush":        run_flush();
      "labels":       run_labels();
      "blobs":        run_blobs();
      "backpressure": run_backpressure();
      "reset_sweep":  run_reset_sweep();
      "reset_rules":  begin run_reset_sweep(); reset_rules_start = 1'b1; wait (reset_rules_done); end
      // The trials of reset_rules without the sweep before them, so that a
      // broken copy of the RTL that the sweep catches first reaches them too
      "reset_rules_alone": begin
        load_case("labels", 1'b1);
        ready_mode = READY_HIGH;
        reset_all(100.0);
        run_setup(1'b0);
        reset_rules_start = 1'b1;
        wait (reset_rules_done);
      end
      "core_reset":   run_core_reset();
      "ring_answers": begin ring_answers_start = 1'b1; wait (answer_runs_done); end
      "fab_discards": begin fab_discards_start = 1'b1; wait (answer_runs_done); end
      "line_rate":    run_line_rate();
      "enable_restart": run_enable_restart();
      "resets":       run_resets();
      "test_mode":    run_test_mode();
      "idle,gate_timing,test_mode_entry": begin
        run_idle();
        run_gate_timing();
        run_test_mode_entry();
      end
      "": begin
        fail("no +test=NAME given");
      end
      default: begin
        run_case_list(test_name);
      end
    endcase
    finish_run();
  end

endmodule
