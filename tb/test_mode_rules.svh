// ============================================================================
// test_mode_rules.svh   Idle gate timing and test mode entry runs
// ============================================================================

  // ==========================================================================
  // Run: gate_timing
  // ==========================================================================

  // A gate closes at the edge that ends the sixteenth idle cycle after its
  // cycle 0, the last cycle with a wake request or of a core reset, so
  // STATUS shows it open in cycle 16 and closed from cycle 17.
  localparam int GATE_IDLE_CYCLES = 16;

  // Core edges from a port event to the end of cycle 0. After core_rst_n
  // rises, two synchronizer stages and two plain flops end the core reset,
  // and the encoder then copies the recipe constants. With ENABLE low, the
  // front reads and drops the last FIFO word in the sixth core cycle after
  // the px_clk edge that writes it.
  localparam int RESET_LAST_EDGES  = 4;
  localparam int COPY_LAST_EDGES   = 9;
  localparam int CAMERA_LAST_EDGES = 6;

  // A ring request whose first byte goes out at a falling ring_clk edge
  // crosses into the core, and with ring_clk at the core period the
  // register bank samples STATUS in the cycle that ends at the thirteenth
  // core edge after that byte.
  localparam int READ_SAMPLE_EDGES = 13;

  localparam int GATE_FRONT  = 0;
  localparam int GATE_ENCODE = 1;
  localparam int GATE_BLOB   = 2;

  int           gate_reads = 0;

  // Edge k (from 1) of core_clk after time t
  function automatic realtime core_edge_after(realtime t, int k);
    realtime period;
    realtime first;
    period = 2.0 * core_half;
    first  = core_phase + core_half;
    return first + period * ($floor((t - first) / period) + real'(k));
  endfunction

  // Last falling edge of ring_clk before time t
  function automatic realtime ring_fall_before(realtime t);
    realtime period;
    period = 2.0 * ring_half;
    return ring_phase + period * ($ceil((t - ring_phase) / period) - 1.0);
  endfunction

  // Reads STATUS so that it is sampled in the cycle that ends at core edge
  // at, and compares the gate bits with the end of cycle 0 of each gate. A
  // gate with no activity in the trial has a negative cycle 0.
  task automatic read_gates_at(input realtime at, input realtime last_edge [3], input string what);
    logic [31:0]     data;
    logic [2:0]      expected;
    access_outcome_t outcome;
    realtime         start;
    string           cycles;

    start = ring_fall_before(at - 2.0 * core_half * real'(READ_SAMPLE_EDGES - 1));
    if (start - 0.25 <= $realtime) begin
      fail($sformatf("%s: the STATUS read would have to start %0.3f ns ago", what, $realtime - start));
      return;
    end
    #(start - 0.25 - $realtime);
    ring_read(REG_STATUS, outcome, data);
    gate_reads = gate_reads + 1;

    cycles = "";
    for (int gate = 2; gate >= 0; gate--) begin
      if (last_edge[gate] < 0.0) begin
        expected[gate] = 1'b0;
        cycles         = {cycles, " -"};
      end else begin
        expected[gate] = (at - last_edge[gate]) / (2.0 * core_half) < real'(GATE_IDLE_CYCLES) + 0.5;
        cycles         = $sformatf("%s %0d", cycles, int'((at - last_edge[gate]) / (2.0 * core_half)));
      end
    end
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: STATUS read got %s", what, outcome_name(outcome)));
    end else if (data[STATUS_BLOB_OPEN:STATUS_FRONT_OPEN] !== expected) begin
      fail($sformatf("%s: STATUS %h shows gates %b open, expected %b (blob, encode, front in cycles%s)",
                     what, data, data[STATUS_BLOB_OPEN:STATUS_FRONT_OPEN], expected, cycles));
    end
  endtask

  // A core reset holds every gate open. The read goes out while the ring
  // half of the crossing is still in reset and reaches the core after it.
  task automatic reset_gate_trial(input int gate, input int cycle);
    realtime released;
    realtime last_edge [3];
    @(negedge ring_clk);
    assert_resets(4'b0001);
    #(60.0);
    @(negedge ring_clk);
    released = $realtime;
    release_resets(4'b0001);

    last_edge[GATE_FRONT]  = core_edge_after(released, RESET_LAST_EDGES);
    last_edge[GATE_ENCODE] = core_edge_after(released, COPY_LAST_EDGES);
    last_edge[GATE_BLOB]   = core_edge_after(released, RESET_LAST_EDGES);
    read_gates_at(last_edge[gate] + 2.0 * core_half * real'(cycle), last_edge,
                  $sformatf("%s in cycle %0d after a core reset", (gate == GATE_ENCODE) ? "encode" : "front and blob", cycle));
    repeat (40) @(negedge ring_clk);
  endtask

  // One disabled line on each camera wakes the front alone.
  task automatic camera_gate_trial(input int cycle);
    realtime written;
    realtime last_edge [3];
    fork
      send_whole_line(0, 0, 1'b0);
      send_whole_line(1, 0, 1'b0);
      send_whole_line(2, 0, 1'b0);
      send_whole_line(3, 0, 1'b0);
    join

    // The last beat went into the port register at the rising edge half a
    // cycle ago, and the next rising edge writes it into the FIFO.
    written = $realtime + px_half;
    last_edge[GATE_FRONT]  = core_edge_after(written, CAMERA_LAST_EDGES);
    last_edge[GATE_ENCODE] = -1.0;
    last_edge[GATE_BLOB]   = -1.0;
    read_gates_at(last_edge[GATE_FRONT] + 2.0 * core_half * real'(cycle), last_edge,
                  $sformatf("front in cycle %0d after the last camera beat", cycle));
    repeat (40) @(negedge ring_clk);
  endtask

  // Each gate is read in cycles 16 and 17, once after the last camera beat
  // and once after a core reset. ENABLE is low, and no line is compared.
  task automatic run_gate_timing();
    if (ring_half != core_half) begin
      fail("gate_timing needs ring_clk at the core period (+ring_period_ps=1000)");
      return;
    end
    if (gates_open != 0) begin
      note("gate timing is not judged with the gates held open");
      return;
    end
    expect_write(REG_CONTROL, setup_value_of(REG_CONTROL) & ~32'd1, "clear ENABLE before the gate timing");
    wait_not_draining("before the gate timing");

    for (int cycle = GATE_IDLE_CYCLES; cycle <= GATE_IDLE_CYCLES + 1; cycle++) begin
      camera_gate_trial(cycle);
      reset_gate_trial(GATE_FRONT, cycle);
      reset_gate_trial(GATE_ENCODE, cycle);
    end
    wait_core_ready("after the gate timing");
    note($sformatf("gate timing: %0d STATUS reads in cycles %0d and %0d", gate_reads,
                   GATE_IDLE_CYCLES, GATE_IDLE_CYCLES + 1));
  endtask

  // ==========================================================================
  // Run: test_mode_entry
  // ==========================================================================

  // Resets held around a change of test_mode, and the wait from their
  // assertion until the outputs are judged (three cycles of the slowest clock)
  localparam realtime SWITCH_HOLD   = 60.0;
  localparam realtime SWITCH_SETTLE = 40.0;

  logic         switch_judged = 1'b0;
  logic         scan_running  = 1'b0;

  // Outputs while the resets hold the block through a change of test_mode
  always begin
    wait (switch_judged);
    for (int camera = 0; camera < 4; camera++) begin
      if (cam_ready[camera] !== 1'b0) begin
        fail($sformatf("cam%0d_ready is %b while the resets hold a change of test_mode", camera, cam_ready[camera]));
      end
    end
    if (desc_tvalid !== 1'b0) begin
      fail($sformatf("desc_tvalid is %b while the resets hold a change of test_mode", desc_tvalid));
    end
    if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b while the resets hold a change of test_mode", ring_out_valid));
    end
    @(cam_ready[0], cam_ready[1], cam_ready[2], cam_ready[3], desc_tvalid, ring_out_valid, switch_judged);
  end

  // The tester's clock runs from here on. While test_mode is high, every
  // domain clock of the bench follows it, and the functional ports keep
  // their own clocks.
  task automatic start_scan_clock();
    scan_running = 1'b1;
    fork
      begin
        #(scan_phase);
        forever begin
          #(scan_half);
          scan_clk = ~scan_clk;
          if (test_mode) begin
            core_clk = scan_clk;
            px_clk   = scan_clk;
            fab_clk  = scan_clk;
            ring_clk = scan_clk;
          end
        end
      end
    join_none
  endtask

  // The sequence of the interface specification, section 8.3. The change
  // is placed where the new clock is high and the old one low, so that the
  // core clock root sees an extra rising edge while the resets hold.
  task automatic change_test_mode(input logic mode);
    string what;
    what = mode ? "entry" : "exit";

    // Resets on the clocks of the current mode
    scan_en        = 1'b0;
    camera_abort   = 1'b1;
    protocol_armed = 1'b0;
    outputs_judged = 1'b0;
    @(negedge core_clk);
    assert_resets(4'b1111);
    fork
      begin
        #(SWITCH_SETTLE);
        switch_judged = 1'b1;
      end
    join_none
    #(SWITCH_HOLD);

    // Change
    if (mode) begin
      wait (scan_clk === 1'b1 && core_clk_port === 1'b0);
    end else begin
      wait (scan_clk === 1'b0 && core_clk_port === 1'b1);
    end
    test_mode = mode;
    note($sformatf("test mode %s: test_mode is %b, resets held", what, mode));

    // Clocks of the new mode, then release between their rising edges
    #(SWITCH_HOLD);
    @(negedge core_clk);
    switch_judged = 1'b0;
    release_resets(4'b1111);
    camera_abort   = 1'b0;
    outputs_judged = 1'b1;
    protocol_armed = 1'b1;
    sink_armed     = 1'b1;
    scan_en        = gates_open != 0;
    repeat (10) @(negedge ring_clk);
    wait_core_ready({"after test mode ", what});
  endtask

  // The functional clock ports are stopped high through the test mode case,
  // so that a test clock mux that still passes one of them stops the block.
  // They keep their clocks through each change of test_mode.
  task automatic hold_functional_ports();
    ports_held = 1'b1;
    #(2.0 * px_half);
  endtask

  // Each port falls half a period after the restart and rises a period
  // after it, so the phases move to the restart.
  task automatic resume_functional_ports();
    ports_held = 1'b0;
    core_phase = $realtime - core_half;
    px_phase   = $realtime - px_half;
    fab_phase  = $realtime - fab_half;
    ring_phase = $realtime - ring_half;
    #(2.0 * px_half);
  endtask

  // Follows a case checked in functional operation. The short case runs
  // again on scan_clk, and once more after test mode, each time after the
  // tables and registers have been written again.
  task automatic run_test_mode_entry();
    if (!scan_running) begin
      start_scan_clock();
    end
    load_case("short", 1'b1);
    ready_mode = READY_RANDOM;

    // Test mode
    change_test_mode(1'b1);
    camera_timeout = 10 * CAMERA_TIMEOUT;
    wait_limit     = 10 * WAIT_LIMIT;
    expect_value(REG_ID, ID_VALUE, "ID after test mode entry");
    expect_write(REG_HEIGHT_LIMIT, 32'h0000_2345, "HEIGHT_LIMIT after test mode entry");
    expect_value(REG_HEIGHT_LIMIT, 32'h0000_2345, "HEIGHT_LIMIT after test mode entry");
    hold_functional_ports();
    run_setup(1'b0);
    run_case_body();
    note($sformatf("test mode: %0d of %0d descriptor beats compared, %0d mismatches",
                   compare_index, expect_total, beat_mismatches));
    resume_functional_ports();

    // Functional operation again
    change_test_mode(1'b0);
    camera_timeout = CAMERA_TIMEOUT;
    wait_limit     = WAIT_LIMIT;
    expect_value(REG_ID, ID_VALUE, "ID after test mode exit");
    run_setup(1'b0);
    run_case_body();
    note($sformatf("after test mode: %0d of %0d descriptor beats compared, %0d mismatches",
                   compare_index, expect_total, beat_mismatches));
  endtask
