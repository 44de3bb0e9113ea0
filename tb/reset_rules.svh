// ============================================================================
// reset_rules.svh   Reset trials in each cycle of every crossing
// ============================================================================

  // ==========================================================================
  // Release orders
  // ==========================================================================

  localparam int          RESET_CORE = 0;
  localparam int          RESET_PX   = 1;
  localparam int          RESET_FAB  = 2;
  localparam int          RESET_RING = 3;
  localparam logic [3:0]  ALL_RESETS = 4'b1111;

  // Each reset is released first in two orders and last in two. The last
  // entry releases all four together after exactly 50 ns.
  localparam int ORDERS   = 9;
  localparam int TOGETHER = 8;
  localparam int RELEASE_ORDERS [ORDERS][4] = '{
    '{0, 1, 2, 3}, '{1, 2, 3, 0}, '{2, 3, 0, 1}, '{3, 0, 1, 2},
    '{3, 2, 1, 0}, '{2, 1, 0, 3}, '{1, 0, 3, 2}, '{0, 3, 2, 1},
    '{0, 1, 2, 3}
  };

  // Gap between two releases in ps, so that each later reset is held
  // longer than the first by a few cycles of the slower clocks
  localparam int GAP_MIN_PS = 2000;
  localparam int GAP_MAX_PS = 20000;

  // Ring edges from a ring release until a request is taken: four to leave
  // reset and one idle input cycle (interface specification, section 7)
  localparam int NODE_WAKE_EDGES = 5;
  localparam int WAKE_FIRST      = 2;
  localparam int WAKE_STEPS      = 5;

  // px_clk edges from the camera side's release until camN_ready rises: four
  // to leave reset, and the ready flop
  localparam int READY_EDGES     = 5;

  // Ring cycles that a request needs from its first byte to its decision,
  // and to the end of its response
  localparam int REQUEST_DECISION = 10;
  localparam int REQUEST_CYCLES   = 24;

  realtime      rule_release [4];
  int           rule_counts [3][3];

  function automatic string reset_name(int reset);
    case (reset)
      RESET_CORE: return "core";
      RESET_PX:   return "px";
      RESET_FAB:  return "fab";
      default:    return "ring";
    endcase
  endfunction

  function automatic string order_name(int order);
    string name;
    if (order == TOGETHER) begin
      return "all at once";
    end
    name = reset_name(RELEASE_ORDERS[order][0]);
    for (int i = 1; i < 4; i++) begin
      name = {name, " ", reset_name(RELEASE_ORDERS[order][i])};
    end
    return name;
  endfunction

  function automatic string mask_name(logic [3:0] mask);
    string name;
    if (mask == ALL_RESETS) begin
      return "all four resets";
    end
    name = "";
    for (int reset = 0; reset < 4; reset++) begin
      if (mask[reset]) begin
        name = {name, (name == "") ? "" : "+", reset_name(reset)};
      end
    end
    return {name, " reset"};
  endfunction

  function automatic realtime last_release(logic [3:0] mask);
    realtime last;
    last = 0.0;
    for (int reset = 0; reset < 4; reset++) begin
      if (mask[reset] && rule_release[reset] > last) begin
        last = rule_release[reset];
      end
    end
    return last;
  endfunction

  // A release within 2 ps of a rising edge may be seen at either edge.
  function automatic bit near_edge(realtime at, realtime phase, realtime half);
    realtime offset;
    offset = at - phase - half;
    offset = offset - 2.0 * half * $floor(offset / (2.0 * half));
    return offset < 0.002 || offset > 2.0 * half - 0.002;
  endfunction

  function automatic realtime start_jitter(realtime half);
    return real'(random_below(1000)) * 2.0 * half / 1000.0;
  endfunction

  task automatic wait_until(input realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // Release times for resets asserted now. Where mask holds all four, they
  // are released in the given order, the first after exactly 50 ns and each
  // later one after a random gap, otherwise all after 50 ns. In every second
  // trial the ring is released a set number of ring cycles before the last
  // reset, so that the access after the release meets the node's wake-up in
  // each of the cycles around it.
  //
  // At a 10 ns ring_clk neither 50 ns nor the random gaps hold a whole
  // access. Every second core reset alone is then held until an access made
  // during it is answered, and in every fourth trial of all four resets the
  // gap after a ring release ahead of the core is stretched to hold one,
  // so that both checks of the core half in reset are still made.
  localparam int NO_ACCESS          = 0;
  localparam int STATUS_ACCESS      = 1;
  localparam int ID_ACCESS          = 2;
  localparam int CORE_ACCESS_CYCLES = REQUEST_CYCLES + RESET_EDGES + 2;
  localparam int GAP_ACCESS_CYCLES  = NODE_WAKE_EDGES + REQUEST_CYCLES + 2;

  int           core_access       = NO_ACCESS;
  int           core_alone_resets = 0;
  bit           gap_status        = 1'b0;

  function automatic void plan_release(logic [3:0] mask, int order, int trial);
    realtime at;
    realtime period;
    realtime spread;
    int      reset;
    int      later;
    bit      stretch;
    at     = $realtime + 50.0;
    period = 2.0 * ring_half;
    later  = 0;
    spread = (real'(WAKE_FIRST + (trial / 2) % WAKE_STEPS) + 0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * period;

    // Access during a core reset alone
    core_access = NO_ACCESS;
    if (mask == 4'b0001) begin
      if (CORE_ACCESS_CYCLES * period < 50.0) begin
        core_access = (trial % 2 == 0) ? STATUS_ACCESS : ID_ACCESS;
      end else if (core_alone_resets % 2 == 0) begin
        core_access = (core_alone_resets % 4 == 0) ? STATUS_ACCESS : ID_ACCESS;
        at          = $realtime + (CORE_ACCESS_CYCLES + 1) * period;
      end
      core_alone_resets = core_alone_resets + 1;
    end

    // Gap for an access between the ring and core releases
    stretch    = 1'b0;
    gap_status = trial % 2 == 0;
    if (mask == ALL_RESETS && order != TOGETHER && trial % 4 == 1
        && GAP_ACCESS_CYCLES * period > 3.0 * real'(GAP_MAX_PS) / 1000.0) begin
      for (int i = 0; i < 4; i++) begin
        if (RELEASE_ORDERS[order][i] == RESET_RING) begin
          stretch    = 1'b1;
          gap_status = (trial / 4) % 2 == 0;
        end
        if (RELEASE_ORDERS[order][i] == RESET_CORE) begin
          break;
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      reset = RELEASE_ORDERS[order][i];
      rule_release[reset] = at;
      if (reset == RESET_RING) begin
        later = 3 - i;
      end
      if (mask == ALL_RESETS && order != TOGETHER) begin
        if (reset == RESET_RING && stretch) begin
          at = at + GAP_ACCESS_CYCLES * period;
        end else if (later > 0 && trial % 2 == 0) begin
          at = at + spread / real'(later);
        end else begin
          at = at + real'(GAP_MIN_PS + random_below(GAP_MAX_PS - GAP_MIN_PS)) / 1000.0;
        end
      end
    end
  endfunction

  task automatic pulse_planned(input logic [3:0] mask, input int order);
    int reset;
    if (mask[RESET_CORE] || mask[RESET_PX]) camera_abort = 1'b1;
    if (mask[RESET_FAB]) protocol_armed = 1'b0;
    assert_resets(mask);
    for (int i = 0; i < 4; i++) begin
      reset = RELEASE_ORDERS[order][i];
      if (mask[reset]) begin
        wait_until(rule_release[reset]);
        release_resets(4'b0001 << reset);
        if (reset == RESET_RING) begin
          ring_cancel_count = ring_cancel_count + 1;
        end
      end
    end
    protocol_armed = 1'b1;
  endtask

  // ==========================================================================
  // Accesses around a release
  // ==========================================================================

  // A request started in the first ring cycle after the last release is
  // answered ok where the ring was not reset, since the core half leaves
  // reset four cycles of each clock after its release, before the request's
  // last byte. Where the ring was reset, the request is taken only if its
  // first byte follows the node's wake-up, and is otherwise dropped whole.
  task automatic access_after_release(input logic [3:0] mask, input logic [1:0] kind, input logic [15:0] address,
                                      input logic [31:0] value, input logic [31:0] expected, input string what,
                                      output access_outcome_t outcome);
    access_outcome_t wanted;
    logic [31:0]     data;
    longint          idle;
    int              fragments;
    bit              either;
    @(negedge ring_clk);
    wanted = ACCESS_OK;
    either = 1'b0;
    if (mask[RESET_RING]) begin
      idle   = rising_edges_since(rule_release[RESET_RING], ring_phase, ring_half);
      wanted = (idle < NODE_WAKE_EDGES) ? ACCESS_LOST : ACCESS_OK;
      either = near_edge(rule_release[RESET_RING], ring_phase, ring_half)
               && (idle == NODE_WAKE_EDGES - 1 || idle == NODE_WAKE_EDGES);
    end
    fragments = ring_fragments;
    ring_access(kind, address, value, 1'b1, outcome, data);
    rule_counts[2][outcome] = rule_counts[2][outcome] + 1;

    if (outcome != wanted && !(either && outcome != ACCESS_ERROR)) begin
      fail($sformatf("%s: the access in the first ring cycle after the release got %s, not %s",
                     what, outcome_name(outcome), outcome_name(wanted)));
    end
    if (outcome == ACCESS_OK && kind == KIND_READ && data !== expected) begin
      fail($sformatf("%s: %h reads %h in the first ring cycle after the release, expected %h",
                     what, address, data, expected));
    end
    if (ring_fragments != fragments) begin
      fail($sformatf("%s: part of a packet left the node after the release", what));
    end
  endtask

  // With the ring out of reset and the core half still in it, RING_STATUS
  // shows the core half in reset and a register access is refused at once.
  task automatic access_in_reset(input bit status, input string what);
    access_outcome_t outcome;
    logic [31:0]     data;
    if (status) begin
      ring_access(KIND_READ, REG_RING_STATUS, 32'd0, 1'b1, outcome, data);
      if (outcome != ACCESS_OK || data !== 32'h0000_0100) begin
        fail($sformatf("%s: RING_STATUS read with the core half in reset got %h (%s), expected 00000100",
                       what, data, outcome_name(outcome)));
      end
    end else begin
      ring_access(KIND_READ, REG_ID, 32'd0, 1'b1, outcome, data);
      if (outcome != ACCESS_ERROR) begin
        fail($sformatf("%s: ID read with the core half in reset got %s, not an error", what, outcome_name(outcome)));
      end
    end
    rule_counts[1][outcome] = rule_counts[1][outcome] + 1;
  endtask

  // Where the ring is released well before the core, one access fits into
  // that time and must be decided before the core half leaves reset.
  function automatic bit gap_fits_access(logic [3:0] mask);
    realtime cycle;
    cycle = 2.0 * ring_half;
    return mask == ALL_RESETS
        && rule_release[RESET_CORE] - rule_release[RESET_RING] > (NODE_WAKE_EDGES + REQUEST_DECISION + 1) * cycle
        && last_release(mask) - rule_release[RESET_RING] > (NODE_WAKE_EDGES + REQUEST_CYCLES + 1) * cycle;
  endfunction

  task automatic access_in_gap(input bit status, input string what);
    wait_until(rule_release[RESET_RING]);
    repeat (NODE_WAKE_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    access_in_reset(status, {what, ", between the ring and core releases"});
  endtask

  // camN_ready stays low until the FIFO has left reset on both sides, which
  // takes four px_clk edges from the later of the two releases, and rises
  // at the next edge.
  task automatic cameras_after_release(input logic [3:0] mask, input string what);
    realtime released;
    longint  edges;
    bit      near;
    bit      low;
    bit      high;
    if (!mask[RESET_CORE] && !mask[RESET_PX]) begin
      return;
    end
    released = 0.0;
    if (mask[RESET_CORE]) released = rule_release[RESET_CORE];
    if (mask[RESET_PX] && rule_release[RESET_PX] > released) released = rule_release[RESET_PX];
    near = near_edge(released, px_phase, px_half);
    wait_until(released);
    forever begin
      @(negedge px_clk);
      edges = rising_edges_since(released, px_phase, px_half);
      low   = cam_ready[0] === 1'b0 && cam_ready[1] === 1'b0 && cam_ready[2] === 1'b0 && cam_ready[3] === 1'b0;
      high  = cam_ready[0] === 1'b1 && cam_ready[1] === 1'b1 && cam_ready[2] === 1'b1 && cam_ready[3] === 1'b1;
      if (edges < READY_EDGES && !low) begin
        fail($sformatf("%s: camN_ready is %0d%0d%0d%0d after %0d px_clk edges from the release, not low",
                       what, cam_ready[0], cam_ready[1], cam_ready[2], cam_ready[3], edges));
        break;
      end
      if (edges >= READY_EDGES && high) begin
        break;
      end
      if (edges >= READY_EDGES && !(near && edges == READY_EDGES)) begin
        fail($sformatf("%s: camN_ready is %0d%0d%0d%0d after %0d px_clk edges from the release, not high",
                       what, cam_ready[0], cam_ready[1], cam_ready[2], cam_ready[3], edges));
        break;
      end
    end
  endtask

  // After a fab reset no beat is shown, and a ready offered from the first
  // fab_clk cycle takes nothing.
  task automatic port_after_fab_release(input logic [3:0] mask, input string what);
    int received;
    if (!mask[RESET_FAB]) begin
      return;
    end
    wait_until(rule_release[RESET_FAB]);
    sink_compare  = 1'b0;
    capture_total = 0;
    received      = beats_received;
    ready_mode    = READY_HIGH;
    @(negedge fab_clk);
    if (desc_tvalid !== 1'b0) begin
      fail($sformatf("%s: desc_tvalid is %0d in the first fab_clk cycle after the release", what, desc_tvalid));
    end
    repeat (QUEUE_FILL_CYCLES) @(negedge fab_clk);
    if (beats_received != received) begin
      fail($sformatf("%s: %0d beats came out after the release, none was queued", what, beats_received - received));
    end
  endtask

  // One reset of a trial, planned by plan_release, with an access while
  // the core half is in reset where one fits, and the first access and
  // output levels of every side after its release. The camera side counts
  // as released when the later of px_rst_n and core_rst_n rises.
  task automatic reset_with_checks(input logic [3:0] mask, input int order, input int trial, input string what,
                                   input logic [1:0] kind, input logic [15:0] address, input logic [31:0] value,
                                   input logic [31:0] expected, output access_outcome_t outcome);
    access_outcome_t after;
    fork
      pulse_planned(mask, order);
      if (core_access != NO_ACCESS) begin
        repeat (RESET_EDGES + 1) @(negedge ring_clk);
        access_in_reset(core_access == STATUS_ACCESS, {what, ", during the reset"});
      end else if (gap_fits_access(mask)) begin
        access_in_gap(gap_status, what);
      end
      begin
        wait_until(last_release(mask));
        access_after_release(mask, kind, address, value, expected, what, after);
      end
      cameras_after_release(mask, what);
      port_after_fab_release(mask, what);
    join
    camera_abort = 1'b0;
    outcome      = after;
  endtask

  // ==========================================================================
  // Register probes
  // ==========================================================================

  // Registers written to a value other than their reset value before a
  // trial, and read in the first access after it
  localparam int          PROBES = 6;
  localparam logic [15:0] PROBE_REGISTERS [PROBES] = '{16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024};
  localparam logic [31:0] PROBE_RESETS    [PROBES] = '{32'd64, 32'd64, 32'd64, 32'd0, 32'd1, 32'd0};
  localparam logic [31:0] PROBE_MASKS     [PROBES] = '{32'hFF, 32'hFF, 32'hFF, 32'h1FFF, 32'hF, 32'hFFFF};

  task automatic write_probe(input int probe, output logic [31:0] value);
    value = 32'(random_below(32'hFFFF_FFFF)) & PROBE_MASKS[probe];
    if (value == PROBE_RESETS[probe]) begin
      value = value ^ 32'd2;
    end
    expect_write(PROBE_REGISTERS[probe], value, "register probe before a reset");
  endtask

  // The value after a reset, read again once the ring answers where the
  // first access was dropped
  task automatic check_probe(input logic [3:0] mask, input int probe, input logic [31:0] written,
                             input access_outcome_t outcome, input string what);
    logic [31:0] expected;
    logic [31:0] data;
    expected = mask[RESET_CORE] ? PROBE_RESETS[probe] : written;
    if (outcome == ACCESS_LOST) begin
      wait_core_ready(what);
      expect_read(PROBE_REGISTERS[probe], data, what);
      if (data !== expected) begin
        fail($sformatf("%s: %h reads %h after the release, expected %h", what, PROBE_REGISTERS[probe], data, expected));
      end
    end
  endtask

  // ==========================================================================
  // Ring write trials
  // ==========================================================================

  // All four resets hit a write to the flat-field and to the weight word in
  // each ring cycle of the access. The trials per target are the cycles that
  // a write takes, measured first. The final write starts in the first ring
  // cycle after the last release, to HEIGHT_LIMIT or the flat-field word as
  // in the trials of the reset sweep.
  int           ring_rule_trials = 0;

  task automatic ring_rule_trial(input logic [15:0] address, input int offset, input int order);
    access_outcome_t new_outcome;
    access_outcome_t final_outcome;
    logic [15:0]     final_address;
    logic [31:0]     old_value;
    logic [31:0]     new_value;
    logic [31:0]     final_value;
    logic [31:0]     unused;
    string           what;

    final_address = final_word_of(address, 1'b1);
    old_value     = (32'(random_below(32'hFFFF_FFFF)) & written_bits(address)) | 32'd1;
    new_value     = (32'(random_below(32'hFFFF_FFFF)) & written_bits(address)) | 32'd2;
    final_value   = (32'(random_below(32'hFFFF_FFFF)) & written_bits(final_address)) | 32'd4;
    what          = $sformatf("all four resets at cycle %0d of a write to %h, released %s",
                              offset, address, order_name(order));
    probe_write_checked(address, old_value);

    fork
      ring_access(KIND_WRITE, address, new_value, 1'b0, new_outcome, unused);
      begin
        @(negedge ring_clk);
        repeat (offset) @(negedge ring_clk);
        #(start_jitter(ring_half));
        plan_release(ALL_RESETS, order, ring_rule_trials);
        reset_with_checks(ALL_RESETS, order, ring_rule_trials, what, KIND_WRITE, final_address, final_value,
                          final_value, final_outcome);
      end
    join
    check_trial_words(what, "release", 1'b0, address, final_address, new_outcome, final_outcome,
                      old_value, new_value, unused, final_value);

    rule_counts[0][new_outcome] = rule_counts[0][new_outcome] + 1;
    ring_rule_trials = ring_rule_trials + 1;
  endtask

  // The weight word comes first, so that the first errors of a run include
  // those of a table write made right after the release. The flat-field
  // word is written whole again from the case's setup before a later trial
  // enables the pipeline.
  task automatic ring_rule_sweep();
    logic [15:0] targets [2];
    logic [15:0] address;
    int          cycles;
    targets = '{PROBE_ADDRESS, FFC_PROBE_ADDRESS};
    for (int target = 0; target < 2; target++) begin
      measure_access(targets[target], cycles);
      for (int offset = 0; offset < cycles; offset++) begin
        ring_rule_trial(targets[target], offset, ring_rule_trials % ORDERS);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      address = FFC_PROBE_WORD + 16'(4 * lane);
      expect_write(address, setup_value_of(address), "flat-field word after the ring write trials");
    end
    note($sformatf("%0d ring write trials with all four resets", ring_rule_trials));
  endtask

  // ==========================================================================
  // Ring reset under a request that the ring keeps sending
  // ==========================================================================

  // A node upstream that is not reset keeps sending. The ring reset alone
  // starts THROUGH_FIRST to THROUGH_LAST ring cycles from the first byte of a
  // request for this node, so that the node's reset, which follows the port
  // by its synchronizer, meets each of the request's first cycles there,
  // the one in which the node holds the first byte back among them. The
  // request is dropped whole, and nothing of it may leave the node before or
  // after the release (interface specification, section 7).
  localparam int THROUGH_FIRST = -3;
  localparam int THROUGH_LAST  = 6;

  int           ring_through_trials = 0;

  task automatic ring_send_through(input logic [63:0] bytes);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic ring_through_trial(input int offset);
    access_outcome_t outcome;
    logic [63:0]     request;
    int              received;
    string           what;

    what     = $sformatf("ring reset %0d ring cycles from the first byte of a request that the ring keeps sending",
                         offset);
    request  = {32'd0, REG_ID, ring_tag, KIND_READ, NODE_ADDRESS};
    ring_tag = ring_tag + 6'd1;
    received = ring_packets_received;
    fork
      begin
        repeat ((offset < 0) ? -offset : 0) @(negedge ring_clk);
        ring_send_through(request);
      end
      begin
        @(negedge ring_clk);
        repeat ((offset > 0) ? offset : 0) @(negedge ring_clk);
        #(start_jitter(ring_half));
        plan_release(4'b1000, TOGETHER, ring_through_trials);
        reset_with_checks(4'b1000, TOGETHER, ring_through_trials, what, KIND_READ, REG_ID, 32'd0, ID_VALUE,
                          outcome);
      end
    join
    repeat (REQUEST_CYCLES) @(negedge ring_clk);
    if (ring_packets_received != received + ((outcome == ACCESS_LOST) ? 0 : 1)) begin
      fail($sformatf("%s: %0d packets left the node, not only the answer to the access after the release",
                     what, ring_packets_received - received));
    end
    ring_through_trials = ring_through_trials + 1;
  endtask

  task automatic ring_through_sweep();
    for (int offset = THROUGH_FIRST; offset <= THROUGH_LAST; offset++) begin
      ring_through_trial(offset);
    end
    note($sformatf("%0d ring reset trials under a request that the ring keeps sending", ring_through_trials));
  endtask

  // ==========================================================================
  // Camera FIFO trials
  // ==========================================================================

  // The reset starts in each of the CAMERA_WINDOW core cycles from the px_clk
  // edge that writes word POSITION of a line, which sets the 6-bit Gray
  // pointers there. The positions include the address wrap (31) and the
  // pointer wrap (63), also late in a line (447), and the line end word
  // itself (511). An entry of -1 draws a position from 0 to 63. Every line
  // ends without eol, so its word 511 carries the framing error, and
  // FRAMING_ERRORS shows which line ends arrived: the line after the release
  // exactly once, the cut line never unless its own end word was the one in
  // flight, and no stale word.
  localparam int CAMERA_POSITIONS [8] = '{63, 31, 511, 447, -1, -1, -1, -1};

  int           camera_rule_trials   = 0;
  int           camera_late_ends     = 0;
  logic [7:0]   framing_expected [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  task automatic send_unended_lines(input int line);
    fork
      send_camera_line(0, line, 0, CAMERA_BEATS - 1, 1'b0, 1'b0, 0, 1'b0);
      send_camera_line(1, line, 0, CAMERA_BEATS - 1, 1'b0, 1'b0, 0, 1'b0);
      send_camera_line(2, line, 0, CAMERA_BEATS - 1, 1'b0, 1'b0, 0, 1'b0);
      send_camera_line(3, line, 0, CAMERA_BEATS - 1, 1'b0, 1'b0, 0, 1'b0);
    join
  endtask

  task automatic camera_rule_trial(input logic [3:0] mask, input int offset, input int order);
    access_outcome_t outcome;
    logic [31:0]     written;
    logic [31:0]     data;
    int              position;
    int              probe;
    int              line;
    int              base;
    string           what;

    position = CAMERA_POSITIONS[camera_rule_trials % 8];
    if (position < 0) begin
      position = random_below(64);
    end
    probe = camera_rule_trials % PROBES;
    line  = camera_rule_trials % line_total;
    what  = $sformatf("%s %0d core cycles after camera FIFO word %0d", mask_name(mask), offset, position);
    if (mask == ALL_RESETS) begin
      what = {what, ", released ", order_name(order)};
    end
    write_probe(probe, written);

    // Line cut by the reset
    base = beats_taken[0];
    fork
      send_unended_lines(line);
      begin
        wait (beats_taken[0] > base + position);
        #(3.0 * px_half);
        @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        #(start_jitter(core_half));
        plan_release(mask, order, camera_rule_trials);
        reset_with_checks(mask, order, camera_rule_trials, what, KIND_READ, PROBE_REGISTERS[probe], 32'd0,
                          mask[RESET_CORE] ? PROBE_RESETS[probe] : written, outcome);
      end
    join
    check_probe(mask, probe, written, outcome, what);

    // Line after the release, whole and with its first beats at full rate
    time_first_beats = '{1'b1, 1'b1, 1'b1, 1'b1};
    send_unended_lines((line + 1) % line_total);
    if (!cameras_in_step()) begin
      fail($sformatf("%s: the cameras are out of step after the first line (%0d %0d %0d %0d)",
                     what, sol_count[0], sol_count[1], sol_count[2], sol_count[3]));
    end

    // Line ends that arrived
    repeat (4 * CAMERA_WINDOW) @(negedge core_clk);
    expect_read(REG_FRAMING_ERRORS, data, what);
    for (int camera = 0; camera < 4; camera++) begin
      if (mask[RESET_CORE]) begin
        framing_expected[camera] = 8'd0;
      end
      framing_expected[camera] = framing_expected[camera] + 8'd1;
      if (!mask[RESET_CORE] && position == CAMERA_BEATS - 1 && data[8 * camera +: 8] == framing_expected[camera] + 8'd1) begin
        framing_expected[camera] = framing_expected[camera] + 8'd1;
        camera_late_ends = camera_late_ends + 1;
      end
      if (data[8 * camera +: 8] !== framing_expected[camera]) begin
        fail($sformatf("%s: camera %0d shows %0d line ends with a framing error, expected %0d",
                       what, camera, data[8 * camera +: 8], framing_expected[camera]));
        framing_expected[camera] = data[8 * camera +: 8];
      end
    end
    camera_rule_trials = camera_rule_trials + 1;
  endtask

  task automatic camera_rule_sweep();
    // Camera and core resets alternate over the window, then all four.
    for (int offset = 0; offset < CAMERA_WINDOW; offset++) begin
      camera_rule_trial((offset % 2 == 0) ? 4'b0010 : 4'b0001, offset, TOGETHER);
    end
    for (int offset = 0; offset < CAMERA_WINDOW; offset++) begin
      camera_rule_trial(ALL_RESETS, offset, offset % ORDERS);
    end
    note($sformatf("%0d camera FIFO trials from random pointers, %0d line end words in flight arrived",
                   camera_rule_trials, camera_late_ends));
  endtask

  // ==========================================================================
  // Descriptor trials
  // ==========================================================================

  // Each trial starts from the first packet of the labels case: its 256
  // descriptors leave at the end of line 0 when HEIGHT_LIMIT is one line,
  // each as in the case with the split flag, after two lines instead of
  // three. A core reset clears the merger, so every core trial needs a new
  // packet. The reset starts in each of the DESCRIPTOR_WINDOW core cycles
  // from the handshake that takes a descriptor off the queue, with the queue
  // full, part full or holding one entry, where the packet's tail is left.
  localparam int PACKET_BEATS     = 256;
  localparam int DESC_SPLIT       = 104;
  localparam int QUEUE_LEVELS [3] = '{8, 3, 1};

  int           descriptor_rule_trials = 0;
  int           aborts_counted         = 0;

  task automatic refill_queue(input string what);
    run_setup(1'b1);
    expect_write(REG_HEIGHT_LIMIT, 32'd1, what);
    ready_mode       = READY_LOW;
    time_first_beats = '{1'b1, 1'b1, 1'b1, 1'b1};
    start_compare();
    send_camera_lines(0);
    send_camera_lines(1);
    wait_shown_beat(what);
    repeat (QUEUE_FILL_CYCLES) @(negedge fab_clk);
  endtask

  // Beats taken one at a time until level descriptors stand behind the
  // shown one, the last of them the packet's last
  task automatic drain_to_level(input int level);
    if (level < FIFO_ENTRIES) begin
      while (compare_index < PACKET_BEATS - 1 - level) begin
        take_one_beat();
      end
      repeat (20) @(negedge fab_clk);
    end
  endtask

  // A core reset keeps the beat on the port until it is taken, in the first
  // fab_clk cycle after the release, and one abort beat follows where the
  // packet is open or descriptors were discarded. A full queue has lost the
  // taken entry and may have gained one from the merger.
  task automatic check_abort(input int level, input int shown, input realtime released, input string what);
    int  discarded;
    bit  open;
    ready_mode = READY_ONE;
    wait (ready_mode != READY_ONE);
    if (ready_taken_time > released + 2.0 * fab_half) begin
      fail($sformatf("%s: the beat on the port was not taken in the first fab_clk cycle after the release", what));
    end
    #(fab_half);
    if (compare_index != shown + 1) begin
      fail($sformatf("%s: the beat taken after the release was beat %0d, not %0d", what, compare_index - 1, shown));
    end

    sink_compare  = 1'b0;
    capture_total = 0;
    ready_mode    = READY_HIGH;
    repeat (QUEUE_FILL_CYCLES) @(negedge fab_clk);
    open = !expect_words[shown][128];
    if (!open && level == 1) begin
      if (capture_total != 0) begin
        fail($sformatf("%s: %0d beats followed the closed packet with nothing queued", what, capture_total));
      end
      return;
    end
    if (capture_total != 1 || !capture_beats[0][DESC_ABORT]) begin
      fail($sformatf("%s: %0d beats followed the beat on the port, not one abort beat", what, capture_total));
      return;
    end
    discarded = int'(capture_beats[0][119:112]);
    aborts_counted = aborts_counted + discarded;
    if (level < FIFO_ENTRIES ? discarded != level - 1 : discarded < FIFO_ENTRIES - 1 || discarded > FIFO_ENTRIES) begin
      fail($sformatf("%s: the abort beat counts %0d discarded descriptors, with %0d queued behind the beat on the port",
                     what, discarded, level - 1));
    end
  endtask

  task automatic descriptor_rule_trial(input logic [3:0] mask, input int offset, input int level, input int order);
    access_outcome_t outcome;
    logic [31:0]     written;
    logic [31:0]     counted;
    int              probe;
    int              shown;
    string           what;

    what = $sformatf("%s %0d core cycles after a descriptor left a queue of %0d", mask_name(mask), offset, level);
    if (mask == ALL_RESETS) begin
      what = {what, ", released ", order_name(order)};
    end
    drain_to_level(level);
    if (mask == 4'b0100) begin
      expect_read(REG_FAB_DISCARDS, counted, what);
    end else begin
      probe = 3 + descriptor_rule_trials % 3;
      write_probe(probe, written);
    end

    // Handshake and reset
    shown = compare_index + 1;
    take_one_beat();
    @(negedge core_clk);
    repeat (offset) @(negedge core_clk);
    #(start_jitter(core_half));
    plan_release(mask, order, descriptor_rule_trials);
    fork
      if (mask == 4'b0100) begin
        reset_with_checks(mask, order, descriptor_rule_trials, what, KIND_READ, REG_FAB_DISCARDS, 32'd0,
                          counted + 32'(level - 1), outcome);
      end else begin
        reset_with_checks(mask, order, descriptor_rule_trials, what, KIND_READ, PROBE_REGISTERS[probe], 32'd0,
                          PROBE_RESETS[probe], outcome);
      end
      if (!mask[RESET_FAB]) begin
        wait_until(rule_release[RESET_CORE]);
        check_abort(level, shown, rule_release[RESET_CORE], what);
      end
    join
    if (mask != 4'b0100) begin
      check_probe(mask, probe, written, outcome, what);
    end
    descriptor_rule_trials = descriptor_rule_trials + 1;
  endtask

  // Core resets while the packet streams with desc_tready high. The merger
  // then writes more slowly than the port takes beats, so the queue is
  // mostly empty while the packet is open, which the trials above, with the
  // packet's last descriptor queued, never meet. The beats already on their
  // way may follow the reset; then one abort beat must end the packet, and
  // its count is at most the queue's entries.
  localparam int STREAM_TRIALS = 6;
  localparam int STREAM_FIRST  = 24;

  task automatic descriptor_stream_trial(input int trial);
    access_outcome_t outcome;
    logic [31:0]     written;
    logic [128:0]    final_beat;
    int              probe;
    int              after;
    int              first;
    int              discarded;
    string           what;

    after = STREAM_FIRST + random_below(PACKET_BEATS - 2 * STREAM_FIRST);
    what  = $sformatf("core reset %0d beats into a packet taken with desc_tready high", after);
    probe = 3 + trial % 3;
    write_probe(probe, written);
    ready_mode = READY_HIGH;
    wait (compare_index >= after);
    @(negedge core_clk);
    #(start_jitter(core_half));
    first         = compare_index;
    sink_compare  = 1'b0;
    capture_total = 0;
    plan_release(4'b0001, TOGETHER, descriptor_rule_trials);
    fork
      reset_with_checks(4'b0001, TOGETHER, descriptor_rule_trials, what, KIND_READ, PROBE_REGISTERS[probe], 32'd0,
                        PROBE_RESETS[probe], outcome);
      begin
        wait_until(rule_release[RESET_CORE]);
        repeat (QUEUE_FILL_CYCLES) @(negedge fab_clk);
      end
    join
    check_probe(4'b0001, probe, written, outcome, what);

    if (capture_total == 0) begin
      fail($sformatf("%s: no beat followed the reset, not one abort beat", what));
    end else begin
      final_beat = capture_beats[capture_total - 1];
      if (!final_beat[DESC_ABORT] || !final_beat[128]) begin
        fail($sformatf("%s: %0d beats followed the reset, and the last is no abort beat with desc_tlast",
                       what, capture_total));
      end else begin
        discarded      = int'(final_beat[119:112]);
        aborts_counted = aborts_counted + discarded;
        if (discarded > FIFO_ENTRIES) begin
          fail($sformatf("%s: the abort beat counts %0d discarded descriptors, more than the queue holds",
                         what, discarded));
        end
      end
      for (int i = 0; i < capture_total - 1; i++) begin
        if (capture_beats[i] !== expect_words[first + i][128:0]) begin
          fail($sformatf("%s: beat %0d after the reset is not beat %0d of the packet", what, i, first + i));
        end
      end
    end
    descriptor_rule_trials = descriptor_rule_trials + 1;
  endtask

  task automatic core_pulse();
    assert_resets(4'b0001);
    #(50.0);
    release_resets(4'b0001);
    wait_core_ready("core reset before a new packet");
  endtask

  task automatic descriptor_rule_sweep();
    for (int i = 0; i < PACKET_BEATS; i++) begin
      expect_words[i][DESC_SPLIT] = 1'b1;
    end

    refill_queue("first packet");
    for (int offset = 0; offset < DESCRIPTOR_WINDOW; offset++) begin
      descriptor_rule_trial(4'b0001, offset, QUEUE_LEVELS[offset % 3], TOGETHER);
      refill_queue("packet after a core reset");
    end
    for (int offset = 0; offset < DESCRIPTOR_WINDOW; offset++) begin
      descriptor_rule_trial(ALL_RESETS, offset, QUEUE_LEVELS[(offset + 1) % 3], offset % ORDERS);
      refill_queue("packet after all four resets");
    end
    for (int trial = 0; trial < STREAM_TRIALS; trial++) begin
      descriptor_stream_trial(trial);
      refill_queue("packet after a core reset in the stream");
    end

    // A fab reset with the whole packet queued discards exactly the queue.
    descriptor_rule_trial(4'b0100, random_below(DESCRIPTOR_WINDOW), 1, TOGETHER);
    core_pulse();
    refill_queue("packet before a fab reset");
    descriptor_rule_trial(4'b0100, random_below(DESCRIPTOR_WINDOW), 3, TOGETHER);
    note($sformatf("%0d descriptor trials, abort beats counted %0d descriptors", descriptor_rule_trials, aborts_counted));
  endtask

  // ==========================================================================
  // Run: reset_sweep, second part
  // ==========================================================================

  task automatic run_reset_rules();
    load_case("labels", 1'b1);
    rule_counts  = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    sink_compare = 1'b0;
    ready_mode   = READY_HIGH;

    // Table words are written only while ENABLE is low.
    expect_write(REG_CONTROL, 32'd0, "clear ENABLE before the reset trials");
    wait_not_draining("before the reset trials");

    ring_rule_sweep();
    ring_through_sweep();
    camera_rule_sweep();
    descriptor_rule_sweep();

    note($sformatf("writes hit by all four resets: ok %0d, error %0d, lost %0d",
                   rule_counts[0][ACCESS_OK], rule_counts[0][ACCESS_ERROR], rule_counts[0][ACCESS_LOST]));
    note($sformatf("accesses with the core half in reset: ok %0d, error %0d, lost %0d",
                   rule_counts[1][ACCESS_OK], rule_counts[1][ACCESS_ERROR], rule_counts[1][ACCESS_LOST]));
    note($sformatf("accesses in the first ring cycle after a release: ok %0d, error %0d, lost %0d",
                   rule_counts[2][ACCESS_OK], rule_counts[2][ACCESS_ERROR], rule_counts[2][ACCESS_LOST]));
  endtask

  // The trials run in a process of their own, started by the reset_rules
  // run after the reset sweep. Called from the main sequence, they would be
  // compiled into its one large function, whose C++ compile time grows far
  // faster than its size. The call stays inside one if statement, because
  // the simulator splits a long process between its top-level statements
  // and then loses the join of a fork that the split cuts.
  logic         reset_rules_start = 1'b0;
  logic         reset_rules_done  = 1'b0;

  initial begin
    wait (reset_rules_start);
    if (reset_rules_start) begin
      run_reset_rules();
    end
    reset_rules_done = 1'b1;
  end
