// ============================================================================
// desc_out_tb.sv   Unit test of the descriptor FIFO and stream port
// ============================================================================

`timescale 1ns / 1ps

module desc_out_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  always #0.5   clk     = ~clk;
  always #0.625 fab_clk = ~fab_clk;

  logic core_reset;
  logic fab_reset_core;
  logic fab_reset;
  logic core_reset_fab;
  logic rst;
  logic fab_rst;
  logic fab_port_rst;
  logic fab_core_rst;

  // Each reset is synchronized into both domains, as at the top level.
  reset_synchronizer u_core_reset_core (
    .clk       (clk),
    .reset_n   (core_rst_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  reset_synchronizer u_fab_reset_core (
    .clk       (clk),
    .reset_n   (fab_rst_n),
    .test_mode (1'b0),
    .reset     (fab_reset_core)
  );

  reset_synchronizer u_fab_reset_fab (
    .clk       (fab_clk),
    .reset_n   (fab_rst_n),
    .test_mode (1'b0),
    .reset     (fab_reset)
  );

  reset_synchronizer u_core_reset_fab (
    .clk       (fab_clk),
    .reset_n   (core_rst_n),
    .test_mode (1'b0),
    .reset     (core_reset_fab)
  );

  assign rst          = core_reset || fab_reset_core;
  assign fab_rst      = fab_reset || core_reset_fab;
  assign fab_port_rst = fab_reset;
  assign fab_core_rst = core_reset_fab;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_last;
  logic         fab_discards_pulse;
  logic [3:0]   fab_discards_count;
  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tlast;
  logic         desc_tready;

  desc_out dut (
    .clk                (clk),
    .rst                (rst),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_last          (desc_last),
    .fab_discards_pulse (fab_discards_pulse),
    .fab_discards_count (fab_discards_count),
    .fab_clk            (fab_clk),
    .fab_rst            (fab_rst),
    .fab_port_rst       (fab_port_rst),
    .fab_core_rst       (fab_core_rst),
    .desc_tdata         (desc_tdata),
    .desc_tvalid        (desc_tvalid),
    .desc_tlast         (desc_tlast),
    .desc_tready        (desc_tready)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", name);
    end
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
  // Core-side producer
  // ==========================================================================

  logic [128:0] to_send[$];
  logic [128:0] expected[$];
  int           valid_percent = 100;
  int           written       = 0;
  int           serial        = 0;
  bit           shown         = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      shown = 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        expected.push_back(to_send.pop_front());
        written++;
        shown = 1'b0;
      end
      if (to_send.size() > 0 && (shown || $urandom_range(99) < valid_percent)) begin
        desc_valid <= 1'b1;
        desc_last  <= to_send[0][128];
        desc_data  <= to_send[0][127:0];
        shown = 1'b1;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  function automatic void queue_packet(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] word;
      word = {$urandom(), $urandom(), $urandom(), 16'(serial), 16'(beat)};
      to_send.push_back({beat == beats - 1, word});
      serial++;
    end
  endfunction

  // ==========================================================================
  // Fab-side consumer and protocol checker
  // ==========================================================================

  typedef enum int {
    READY_LOW,
    READY_HIGH,
    READY_RANDOM,
    READY_AFTER_VALID
  } ready_mode_t;

  ready_mode_t  ready_mode = READY_LOW;
  int           delivered  = 0;
  int           fab_cycles = 0;
  logic         stalled    = 1'b0;
  logic [128:0] stalled_beat;

  always @(posedge fab_clk) begin
    fab_cycles++;
    if (!fab_port_rst) begin
      if (stalled) begin
        if (!desc_tvalid || {desc_tlast, desc_tdata} !== stalled_beat) begin
          failed++;
          $error("beat changed or withdrawn before it was taken");
        end
      end
      if (desc_tvalid && desc_tready) begin
        delivered++;
        if (expected.size() == 0) begin
          failed++;
          $error("unexpected beat %h last %0d", desc_tdata, desc_tlast);
        end else begin
          logic [128:0] want;
          want = expected.pop_front();
          if ({desc_tlast, desc_tdata} === want) begin
            passed++;
          end else begin
            failed++;
            $error("beat %0d: got last %0d %h, expected last %0d %h",
                   delivered, desc_tlast, desc_tdata, want[128], want[127:0]);
          end
        end
      end
    end
    stalled      <= !fab_port_rst && desc_tvalid && !desc_tready;
    stalled_beat <= {desc_tlast, desc_tdata};
    case (ready_mode)
      READY_LOW:         desc_tready <= 1'b0;
      READY_HIGH:        desc_tready <= 1'b1;
      READY_RANDOM:      desc_tready <= $urandom_range(99) < 50;
      READY_AFTER_VALID: desc_tready <= desc_tvalid && !desc_tready;
      default:           desc_tready <= 1'b0;
    endcase
  end

  // core-side discard events
  int discard_pulses = 0;
  int discard_total  = 0;

  always @(posedge clk) begin
    if (fab_discards_pulse === 1'b1) begin
      discard_pulses++;
      discard_total += int'(fab_discards_count);
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic drain(int limit);
    int cycles;
    cycles = 0;
    while ((to_send.size() > 0 || expected.size() > 0 || desc_tvalid) && cycles < limit) begin
      @(posedge fab_clk);
      cycles++;
    end
    check_count("beats left after draining", to_send.size() + expected.size(), 0);
  endtask

  task automatic settle();
    repeat (20) @(posedge fab_clk);
  endtask

  task automatic pulse_reset(bit core, bit fabric);
    if (core) begin
      core_rst_n <= 1'b0;
    end
    if (fabric) begin
      fab_rst_n <= 1'b0;
    end
    #60;
    core_rst_n <= 1'b1;
    fab_rst_n  <= 1'b1;
    repeat (12) @(posedge fab_clk);
  endtask

  function automatic logic [128:0] abort_beat(int count);
    logic [128:0] beat;
    beat          = '0;
    beat[128]     = 1'b1;
    beat[106]     = 1'b1;
    beat[119:112] = 8'(count);
    return beat;
  endfunction

  initial begin
    #20000;
    failed++;
    $error("time limit reached");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int queued;
    int start_cycles;
    int start_delivered;

    core_rst_n  = 1'b0;
    fab_rst_n   = 1'b0;
    desc_valid  = 1'b0;
    desc_tready = 1'b0;
    #40;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (12) @(posedge fab_clk);
    check("no beat after reset", desc_tvalid === 1'b0);
    check("ready after reset", desc_ready === 1'b1);

    // ready held low until valid
    ready_mode = READY_LOW;
    queue_packet(3);
    wait (desc_tvalid === 1'b1);
    repeat (30) @(posedge fab_clk);
    check_count("FIFO holds the rest while ready is low", written, 3);
    ready_mode = READY_AFTER_VALID;
    queue_packet(20);
    drain(2000);

    // random ready
    ready_mode    = READY_RANDOM;
    valid_percent = 60;
    for (int k = 0; k < 60; k++) begin
      queue_packet(1 + k % 7);
    end
    drain(20000);

    // ready held high, with the rate measured
    ready_mode    = READY_HIGH;
    valid_percent = 100;
    for (int k = 0; k < 60; k++) begin
      queue_packet(5);
    end
    repeat (40) @(posedge fab_clk);
    start_cycles    = fab_cycles;
    start_delivered = delivered;
    repeat (200) @(posedge fab_clk);
    check("one beat a fab_clk cycle with ready high",
          delivered - start_delivered >= 196 && delivered - start_delivered <= 200);
    drain(2000);

    // core reset with ready low and a packet open
    ready_mode = READY_LOW;
    queue_packet(8);
    to_send.pop_back();
    repeat (60) @(posedge fab_clk);
    queued = expected.size() - 1;
    check_count("entries queued before the core reset", queued, 6);
    pulse_reset(1'b1, 1'b0);
    check("beat kept through the core reset", desc_tvalid === 1'b1);
    expected = '{expected[0], abort_beat(queued)};
    repeat (20) @(posedge fab_clk);
    ready_mode = READY_HIGH;
    settle();
    queue_packet(4);
    drain(2000);

    // core reset with nothing queued and the packet closed
    ready_mode = READY_LOW;
    queue_packet(1);
    repeat (30) @(posedge fab_clk);
    pulse_reset(1'b1, 1'b0);
    ready_mode = READY_HIGH;
    settle();
    check_count("no abort without an open packet", expected.size(), 0);
    queue_packet(2);
    drain(2000);

    // core reset with the port empty and the packet open
    ready_mode = READY_HIGH;
    queue_packet(6);
    to_send.pop_back();
    repeat (40) @(posedge fab_clk);
    expected.push_back(abort_beat(0));
    pulse_reset(1'b1, 1'b0);
    settle();
    drain(2000);

    // fab reset with ready low
    ready_mode = READY_LOW;
    queue_packet(7);
    repeat (60) @(posedge fab_clk);
    queued = expected.size() - 1;
    to_send.delete();
    expected.delete();
    discard_pulses = 0;
    discard_total  = 0;
    fab_rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    check("descriptor FIFO not ready in a fab reset", desc_ready === 1'b0);
    repeat (8) @(posedge fab_clk);
    check("port empty in a fab reset", desc_tvalid === 1'b0);
    #60;
    fab_rst_n <= 1'b1;
    repeat (12) @(posedge fab_clk);
    check_count("fab discard events", discard_pulses, 1);
    check_count("fab discards", discard_total, queued);
    ready_mode = READY_RANDOM;
    queue_packet(5);
    drain(2000);

    // both resets together
    ready_mode = READY_LOW;
    queue_packet(4);
    repeat (40) @(posedge fab_clk);
    to_send.delete();
    expected.delete();
    pulse_reset(1'b1, 1'b1);
    check("port empty after both resets", desc_tvalid === 1'b0);
    ready_mode = READY_HIGH;
    queue_packet(3);
    drain(2000);

    // repeated core resets with ready low saturate the abort count
    ready_mode = READY_LOW;
    for (int k = 0; k < 33; k++) begin
      queue_packet(8);
      repeat (40) @(posedge fab_clk);
      to_send.delete();
      pulse_reset(1'b1, 1'b0);
    end
    expected = '{expected[0], abort_beat(255)};
    ready_mode = READY_HIGH;
    drain(2000);

    check("port idle at the end", desc_tvalid === 1'b0);
    $display("desc_out_tb: %0d beats delivered", delivered);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
