// ============================================================================
// reset_answer_rules.svh   Ring answers and fab discards under resets
// ============================================================================

  // ==========================================================================
  // Run: ring_answers
  // ==========================================================================

  // A core reset of 60 ns starts 0 to 60 ns after the ring_clk edge that
  // samples the last byte of a request, in steps of 0.5 ns, which spans the
  // access from its decision to its response. The accesses are a read of
  // ID, a read of an unmapped address and a write to a flat-field lane
  // while ENABLE is high, which must be refused. Each is made as an odd and
  // as an even access after a core reset, since the toggles of the crossing
  // restart from their reset values.
  localparam int          ANSWER_STEPS      = 121;
  localparam realtime     ANSWER_STEP       = 0.5;
  localparam realtime     ANSWER_HOLD       = 60.0;
  localparam int          ANSWER_KINDS      = 3;
  localparam int          ANSWER_ID         = 0;
  localparam int          ANSWER_UNMAPPED   = 1;
  localparam int          ANSWER_REFUSED    = 2;
  localparam logic [15:0] UNMAPPED_ADDRESS  = 16'h0200;
  localparam logic [15:0] FFC_WORD_ADDRESS  = 16'h5110;
  localparam logic [15:0] FFC_TOP_LANE      = 16'h511C;

  int           answer_accesses = 0;
  int           answer_trials   = 0;
  int           answer_counts [ANSWER_KINDS][2][3];
  logic [31:0]  ffc_top_value   = 32'h0000_0000;

  function automatic string parity_name(int even);
    if (even != 0) begin
      return "even-numbered";
    end
    return "odd-numbered";
  endfunction

  function automatic string answer_name(int kind);
    case (kind)
      ANSWER_ID:       return "an ID read";
      ANSWER_UNMAPPED: return "a read of an unmapped address";
      default:         return "a refused flat-field write";
    endcase
  endfunction

  // Accesses other than RING_STATUS are counted from each core reset on.
  task automatic answer_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                               output access_outcome_t outcome, output logic [31:0] read_data);
    ring_access(kind, address, data, 1'b0, outcome, read_data);
    answer_accesses = answer_accesses + 1;
  endtask

  task automatic answer_expect(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                               input string what, output logic [31:0] read_data);
    access_outcome_t outcome;
    answer_access(kind, address, data, outcome, read_data);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: access of kind %0d to %h got %s", what, kind, address, outcome_name(outcome)));
    end
  endtask

  task automatic answer_trial(input int kind, input int step, input int even);
    access_outcome_t outcome;
    logic [1:0]      packet_kind;
    logic [15:0]     address;
    logic [31:0]     value;
    logic [31:0]     data;
    realtime         delay;
    string           what;

    delay = ANSWER_STEP * step;
    what  = $sformatf("core reset %0.1f ns after the last byte of %s, an %s access after a reset",
                      delay, answer_name(kind), parity_name(even));
    case (kind)
      ANSWER_ID: begin
        packet_kind = KIND_READ;
        address     = REG_ID;
        value       = 32'd0;
      end
      ANSWER_UNMAPPED: begin
        packet_kind = KIND_READ;
        address     = UNMAPPED_ADDRESS;
        value       = 32'd0;
      end
      default: begin
        packet_kind = KIND_WRITE;
        address     = FFC_TOP_LANE;
        value       = ~ffc_top_value ^ 32'(step);
      end
    endcase

    // ENABLE, and a read of ID where the parity of the access needs one
    if (kind == ANSWER_REFUSED) begin
      answer_expect(KIND_WRITE, REG_CONTROL, 32'd1, what, data);
    end
    if (answer_accesses % 2 != even) begin
      answer_expect(KIND_READ, REG_ID, 32'd0, what, data);
      if (data !== ID_VALUE) begin
        fail($sformatf("%s: ID reads %h before the trial", what, data));
      end
    end

    // Access and reset
    fork
      ring_access(packet_kind, address, value, 1'b0, outcome, data);
      begin
        repeat (8) @(negedge ring_clk);
        @(posedge ring_clk);
        #(delay);
        assert_resets(4'b0001);
        #(ANSWER_HOLD);
        release_resets(4'b0001);
      end
    join
    answer_accesses = 0;
    answer_counts[kind][even][outcome] = answer_counts[kind][even][outcome] + 1;

    // An ok answer carries the access made once, and a refused access has none.
    if (outcome == ACCESS_OK) begin
      if (kind == ANSWER_ID && data !== ID_VALUE) begin
        fail($sformatf("%s: answered ok with %h, not %h", what, data, ID_VALUE));
      end else if (kind != ANSWER_ID) begin
        fail($sformatf("%s: answered ok with %h, not with an error or no answer", what, data));
      end
    end

    // The core reset clears ENABLE, so the refused lane can be read back.
    repeat (10) @(negedge ring_clk);
    wait_core_ready(what);
    if (kind == ANSWER_REFUSED) begin
      answer_expect(KIND_READ, FFC_TOP_LANE, 32'd0, what, data);
      if (data !== ffc_top_value) begin
        fail($sformatf("%s: the lane reads %h after the reset, not %h, so the refused write was made",
                       what, data, ffc_top_value));
      end
    end
    answer_trials = answer_trials + 1;
  endtask

  task automatic run_ring_answers();
    logic [31:0] value;
    logic [31:0] data;
    ready_mode = READY_HIGH;
    reset_all(100.0);
    for (int kind = 0; kind < ANSWER_KINDS; kind++) begin
      answer_counts[kind] = '{'{0, 0, 0}, '{0, 0, 0}};
    end

    // Flat-field word written whole while ENABLE is low
    answer_accesses = 0;
    for (int lane = 0; lane < 4; lane++) begin
      value = next_random(random_state + 32'(lane));
      answer_expect(KIND_WRITE, FFC_WORD_ADDRESS + 16'(4 * lane), value, "flat-field word before the trials", data);
      ffc_top_value = value;
    end

    for (int step = 0; step < ANSWER_STEPS; step++) begin
      for (int kind = 0; kind < ANSWER_KINDS; kind++) begin
        answer_trial(kind, step, 0);
        answer_trial(kind, step, 1);
      end
    end

    note($sformatf("%0d ring answer trials under a core reset", answer_trials));
    for (int kind = 0; kind < ANSWER_KINDS; kind++) begin
      for (int even = 0; even < 2; even++) begin
        note($sformatf("%s as an %s access after a reset: ok %0d, error %0d, lost %0d", answer_name(kind),
                       parity_name(even), answer_counts[kind][even][ACCESS_OK],
                       answer_counts[kind][even][ACCESS_ERROR], answer_counts[kind][even][ACCESS_LOST]));
      end
    end
  endtask

  // ==========================================================================
  // Run: fab_discards
  // ==========================================================================

  // Each line end of the fab_discards case after line 0 emits 30
  // descriptors back to back, one about every 11.25 ns at the port with
  // desc_tready high. A fab reset of 50 ns starts 0 to 11.5 ns after the
  // edge that takes beat DISCARD_BEAT of a line end, in steps of 0.5 ns.
  // FAB_DISCARDS must gain exactly the descriptors that never reached the
  // port, since a beat shown with desc_tready high is taken at the next edge.
  localparam int      DISCARD_TRIALS = 24;
  localparam realtime DISCARD_STEP   = 0.5;
  localparam int      DISCARD_BEAT   = 9;
  localparam realtime DISCARD_WAIT   = 2000.0;

  int           discard_trials  = 0;
  int           discard_lost    = 0;
  logic         discard_done    = 1'b0;

  task automatic discard_trial(input int trial, input int first, input int last, inout logic [31:0] counted);
    logic [31:0] after;
    realtime     delay;
    realtime     limit;
    int          lost;
    string       what;

    delay = DISCARD_STEP * trial;
    what  = $sformatf("fab reset %0.1f ns after beat %0d of a line end was taken", delay, DISCARD_BEAT);

    // Reset from the edge that takes the beat
    wait (compare_index > first + DISCARD_BEAT);
    #(fab_half);
    #(delay);
    protocol_armed = 1'b0;
    assert_resets(4'b0100);
    #(50.0);
    release_resets(4'b0100);
    protocol_armed = 1'b1;
    beats_skipped  = 0;
    resume_pending = 1'b1;

    // Rest of the line end
    limit = $realtime + DISCARD_WAIT;
    while ((resume_pending || compare_index <= last) && $realtime < limit) begin
      @(negedge fab_clk);
    end
    if (resume_pending || compare_index <= last) begin
      fail($sformatf("%s: the line end did not resume after it (beat %0d of %0d to %0d)",
                     what, compare_index, first, last));
      resume_pending = 1'b0;
      return;
    end
    lost = beats_skipped;

    expect_read(REG_FAB_DISCARDS, after, what);
    note($sformatf("%s: %0d lost, FAB_DISCARDS rose by %0d", what, lost, after - counted));
    if (after - counted != 32'(lost)) begin
      fail($sformatf("%s: FAB_DISCARDS rose by %0d, but %0d descriptors never reached the port",
                     what, after - counted, lost));
    end
    counted           = after;
    discard_lost      = discard_lost + lost;
    fab_discard_extra = fab_discard_extra + lost;
    discard_trials    = discard_trials + 1;
  endtask

  task automatic discard_trials_all();
    logic [31:0] counted;
    int          first;
    int          trial;
    expect_read(REG_FAB_DISCARDS, counted, "FAB_DISCARDS before the trials");
    first = 0;
    trial = 0;
    for (int i = 0; i < expect_total && trial < DISCARD_TRIALS; i++) begin
      if (expect_words[i][128]) begin
        discard_trial(trial, first, i, counted);
        trial = trial + 1;
        first = i + 1;
      end
    end
    note($sformatf("%0d fab reset trials in line ends, %0d descriptors lost", discard_trials, discard_lost));
    if (discard_trials != DISCARD_TRIALS) begin
      fail($sformatf("fab_discards: %0d of %0d trials were made", discard_trials, DISCARD_TRIALS));
    end
    discard_done = 1'b1;
  endtask

  task automatic run_fab_discards();
    int stale [4];
    stale = '{0, 0, 0, 0};
    load_case("fab_discards", 1'b1);
    ready_mode = READY_HIGH;
    reset_all(100.0);
    run_setup(1'b0);

    // The trials read FAB_DISCARDS between line ends, and the flush waits
    // for the last of them, so that no two ring accesses overlap.
    fab_discard_extra = 0;
    start_compare();
    fork
      discard_trials_all();
    join_none
    run_lines(stale);
    wait (discard_done);
    flush_and_drain();
    check_finals();
  endtask

  // Each run has a process of its own, as the reset_rules trials have, so
  // that the main sequence stays small for the compiler.
  logic         ring_answers_start = 1'b0;
  logic         fab_discards_start = 1'b0;
  logic         answer_runs_done   = 1'b0;

  initial begin
    wait (ring_answers_start || fab_discards_start);
    if (ring_answers_start) begin
      run_ring_answers();
    end else begin
      run_fab_discards();
    end
    answer_runs_done = 1'b1;
  end
