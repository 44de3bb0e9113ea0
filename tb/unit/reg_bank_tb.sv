// ============================================================================
// reg_bank_tb.sv   Unit test of the register bank
// ============================================================================

`timescale 1ns / 1ps

module reg_bank_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;
  logic         crossing_rst;

  logic         request_toggle;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic         response_error;
  logic [31:0]  response_data;

  logic         cfg_enable;
  logic [2:0]   cfg_recipe;
  logic [7:0]   cfg_overlap_0;
  logic [7:0]   cfg_overlap_1;
  logic [7:0]   cfg_overlap_2;
  logic [12:0]  cfg_line_length;
  logic [12:0]  cfg_threshold;
  logic [3:0]   cfg_k;
  logic [15:0]  cfg_height_limit;
  logic         front_restart_toggle;
  logic         row_restart_toggle;
  logic         encode_restart_toggle;
  logic         blob_restart_toggle;
  logic         flush_toggle;
  logic         recipe_write_toggle;

  logic         ffc_table_request;
  logic         ffc_table_write;
  logic [9:0]   ffc_table_address;
  logic [127:0] ffc_table_write_data;
  logic         ffc_table_acknowledge = 1'b0;
  logic [127:0] ffc_table_read_data;
  logic         weight_table_request;
  logic         weight_table_write;
  logic [5:0]   weight_table_address;
  logic [255:0] weight_table_write_data;
  logic         weight_table_acknowledge = 1'b0;
  logic [255:0] weight_table_read_data;

  logic         front_active;
  logic         front_restart_taken;
  logic         row_restart_taken;
  logic         encode_busy;
  logic         encode_restart_taken;
  logic         encode_recipe_write_taken;
  logic [2:0]   recipe_active;
  logic         blob_busy;
  logic         blob_restart_taken;
  logic         flush_done_toggle;
  logic         front_open;
  logic         encode_open;
  logic         blob_open;

  logic         lines_discarded_pulse;
  logic [3:0]   framing_error_pulse;
  logic         line_scored_pulse;
  logic         run_overflow_pulse;
  logic         labels_exhausted_pulse;
  logic         split_pulse;
  logic         blobs_discarded_pulse;
  logic [8:0]   blobs_discarded_count;
  logic         fab_discards_pulse;
  logic [3:0]   fab_discards_count;

  int passed = 0;
  int failed = 0;

  always #0.5 clk      = ~clk;
  always #5   ring_clk = ~ring_clk;

  reg_bank dut (.*);

  // --------------------------------------------------------------------------
  // Table models
  // --------------------------------------------------------------------------

  logic [127:0] ffc_memory    [1024];
  logic [255:0] weight_memory [64];
  int           ffc_writes    = 0;
  int           weight_writes = 0;
  int           table_latency = 6;

  always begin
    @(posedge clk);
    if (ffc_table_request && !ffc_table_acknowledge) begin
      repeat (table_latency) @(posedge clk);
      if (ffc_table_write) begin
        ffc_memory[ffc_table_address] = ffc_table_write_data;
        ffc_writes++;
      end
      ffc_table_read_data   <= ffc_memory[ffc_table_address];
      ffc_table_acknowledge <= 1'b1;
      @(posedge clk);
      while (ffc_table_request) @(posedge clk);
      ffc_table_read_data   <= 'x;
      ffc_table_acknowledge <= 1'b0;
    end
  end

  always begin
    @(posedge clk);
    if (weight_table_request && !weight_table_acknowledge) begin
      repeat (table_latency) @(posedge clk);
      if (weight_table_write) begin
        weight_memory[weight_table_address] = weight_table_write_data;
        weight_writes++;
      end
      weight_table_read_data   <= weight_memory[weight_table_address];
      weight_table_acknowledge <= 1'b1;
      @(posedge clk);
      while (weight_table_request) @(posedge clk);
      weight_table_read_data   <= 'x;
      weight_table_acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("reg_bank_tb: %s", what);
    end
  endtask

  // One access through the crossing, as the ring node makes it.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] value);
    logic [1:0] acknowledge_sync;
    int         waited;
    @(posedge ring_clk);
    request_write   <= write;
    request_address <= address;
    request_data    <= data;
    @(posedge ring_clk);
    request_toggle  <= ~request_toggle;
    acknowledge_sync = {acknowledge_toggle, acknowledge_toggle};
    waited = 0;
    do begin
      @(posedge ring_clk);
      acknowledge_sync = {acknowledge_sync[0], acknowledge_toggle};
      waited++;
    end while (acknowledge_sync[1] != request_toggle && waited < 200);
    check(waited < 200, $sformatf("access to %04x answered", address));
    error = response_error;
    value = response_data;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] value;
    access(1'b1, address, data, error, value);
    check(!error, $sformatf("write to %04x accepted", address));
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] value;
    access(1'b1, address, data, error, value);
    check(error, $sformatf("write to %04x refused", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic        error;
    logic [31:0] value;
    access(1'b0, address, 32'hDEADBEEF, error, value);
    check(!error && value == expected,
          $sformatf("read of %04x gave %08x error %0d, expected %08x", address, value, error, expected));
  endtask

  task automatic read_refused(input logic [15:0] address);
    logic        error;
    logic [31:0] value;
    access(1'b0, address, 32'h0, error, value);
    check(error, $sformatf("read of %04x refused", address));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic        error;
    logic [31:0] value;
    logic        toggle;
    int          writes;

    rst                    = 1'b1;
    crossing_rst           = 1'b1;
    request_toggle         = 1'b0;
    request_write          = 1'b0;
    request_address        = 16'd0;
    request_data           = 32'd0;
    front_active           = 1'b0;
    encode_busy            = 1'b0;
    encode_recipe_write_taken = 1'b0;
    front_restart_taken    = 1'b0;
    row_restart_taken      = 1'b0;
    encode_restart_taken   = 1'b0;
    blob_restart_taken     = 1'b0;
    recipe_active          = 3'd0;
    blob_busy              = 1'b0;
    flush_done_toggle      = 1'b0;
    front_open             = 1'b1;
    encode_open            = 1'b0;
    blob_open              = 1'b1;
    lines_discarded_pulse  = 1'b0;
    framing_error_pulse    = 4'd0;
    line_scored_pulse      = 1'b0;
    run_overflow_pulse     = 1'b0;
    labels_exhausted_pulse = 1'b0;
    split_pulse            = 1'b0;
    blobs_discarded_pulse  = 1'b0;
    blobs_discarded_count  = 9'd0;
    fab_discards_pulse     = 1'b0;
    fab_discards_count     = 4'd0;
    repeat (20) @(posedge clk);
    rst          = 1'b0;
    crossing_rst = 1'b0;
    repeat (5) @(posedge clk);

    // reset values
    read_expect(16'h0000, 32'h44534531);
    read_expect(16'h0004, 32'h0);
    read_expect(16'h0008, 32'h0);
    read_expect(16'h000C, 32'h50);
    read_expect(16'h0010, 32'd64);
    read_expect(16'h0014, 32'd64);
    read_expect(16'h0018, 32'd64);
    read_expect(16'h001C, 32'd0);
    read_expect(16'h0020, 32'd1);
    read_expect(16'h0024, 32'd0);
    read_expect(16'h0028, 32'd8000);
    for (int offset = 'h2C; offset <= 16'h48; offset += 4) begin
      read_expect(offset[15:0], 32'd0);
    end
    check(cfg_overlap_0 == 8'd64 && cfg_line_length == 13'd8000, "overlaps and line length at reset");

    // read and write registers
    write_ok(16'h001C, 32'hFFFFFFFF);
    read_expect(16'h001C, 32'h1FFF);
    check(cfg_threshold == 13'h1FFF, "threshold output");
    write_ok(16'h0020, 32'hFFFFFFF9);
    read_expect(16'h0020, 32'h9);
    check(cfg_k == 4'd9, "cleanup k output");
    write_ok(16'h0024, 32'hABCD1234);
    read_expect(16'h0024, 32'h1234);
    check(cfg_height_limit == 16'h1234, "height limit output");
    write_ok(16'h0000, 32'h0);
    read_expect(16'h0000, 32'h44534531);
    write_ok(16'h0028, 32'h0);
    read_expect(16'h0028, 32'd8000);

    // seams and line length
    write_ok(16'h0010, 32'h103);
    write_ok(16'h0014, 32'h81);
    write_ok(16'h0018, 32'hFE);
    read_expect(16'h0010, 32'h03);
    read_expect(16'h0014, 32'h81);
    check(cfg_overlap_0 == 8'd8 && cfg_overlap_1 == 8'h80 && cfg_overlap_2 == 8'hFE, "overlaps in use");
    read_expect(16'h0028, 32'd7802);
    write_ok(16'h0010, 32'h08);
    write_ok(16'h0014, 32'h09);
    write_ok(16'h0018, 32'h0A);
    read_expect(16'h0028, 32'd8000);
    check(cfg_overlap_1 == 8'd8 && cfg_overlap_2 == 8'd10, "odd overlap rounded down");
    write_ok(16'h0010, 32'd64);
    write_ok(16'h0014, 32'd70);
    write_ok(16'h0018, 32'd64);
    read_expect(16'h0028, 32'd7994);
    write_ok(16'h0014, 32'd64);

    // addresses outside the map
    access(1'b0, 16'h004C, 32'h0, error, value);
    check(error, "read past the last register refused");
    access(1'b0, 16'h0002, 32'h0, error, value);
    check(error, "unaligned register read refused");
    access(1'b1, 16'h0012, 32'h5, error, value);
    check(error, "unaligned seam write refused");
    read_expect(16'h000C, 32'h50);
    access(1'b0, 16'h8800, 32'h0, error, value);
    check(error, "read past the weight table refused");
    access(1'b1, 16'h2000, 32'h0, error, value);
    check(error, "write below the tables refused");
    access(1'b0, 16'hFFFC, 32'h0, error, value);
    check(error, "ring status is not in the core's map");

    // FFC table written and read lane by lane
    writes = ffc_writes;
    write_ok(16'h4000 + 16'h2000 + 16'h0050, 32'h11111111);
    write_ok(16'h4000 + 16'h2000 + 16'h0054, 32'h22222222);
    write_ok(16'h4000 + 16'h2000 + 16'h0058, 32'h33333333);
    check(ffc_writes == writes, "lower lanes only staged");
    write_ok(16'h4000 + 16'h2000 + 16'h005C, 32'h44444444);
    check(ffc_writes == writes + 1, "top lane writes the word");
    check(ffc_memory[{2'd2, 8'd5}] == 128'h44444444_33333333_22222222_11111111, "FFC word written");
    read_expect(16'h6058, 32'h33333333);
    read_expect(16'h605C, 32'h44444444);
    read_expect(16'h6050, 32'h11111111);

    // weight table written and read lane by lane
    writes = weight_writes;
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(16'h8000 + 16'd32 * 16'd13 + 16'(4 * lane), 32'h01010101 * (lane + 1));
    end
    check(weight_writes == writes + 1, "weight word written once");
    check(weight_memory[13] == {32'h08080808, 32'h07070707, 32'h06060606, 32'h05050505,
                                32'h04040404, 32'h03030303, 32'h02020202, 32'h01010101}, "weight word");
    for (int lane = 7; lane >= 0; lane--) begin
      read_expect(16'h8000 + 16'd32 * 16'd13 + 16'(4 * lane), 32'h01010101 * (lane + 1));
    end

    // unaligned table access and the sticky refusal
    access(1'b0, 16'h4001, 32'h0, error, value);
    check(error, "unaligned table read refused");
    read_expect(16'h000C, 32'h54);
    write_ok(16'h000C, 32'hFFFFFFFB);
    read_expect(16'h000C, 32'h54);
    write_ok(16'h000C, 32'h4);
    read_expect(16'h000C, 32'h50);

    // Recipe words of the selected recipe. A write of word 0 to 4 or 7 of the
    // selected recipe flips recipe_write_toggle once the word is in the table,
    // and STATUS.RECIPE_PENDING stands until the encoder's copy of the toggle
    // follows (specification, sections 5.2 and 15); words 5 and 6 and the words
    // of other recipes are not copied.
    write_ok(16'h0004, 32'h4);
    check(cfg_recipe == 3'd2 && !cfg_enable, "recipe selected");
    read_expect(16'h000C, 32'h52);
    recipe_active = 3'd2;
    read_expect(16'h000C, 32'h50);
    for (int word = 0; word < 8; word++) begin
      toggle = recipe_write_toggle;
      for (int lane = 0; lane < 8; lane++) begin
        write_ok(16'h8000 + 16'd32 * 16'(16 + word) + 16'(4 * lane), 32'h0);
      end
      if (word == 5 || word == 6) begin
        check(recipe_write_toggle == toggle, $sformatf("word %0d of the recipe is not copied", word));
        read_expect(16'h000C, 32'h50);
      end else begin
        check(recipe_write_toggle != toggle, $sformatf("word %0d of the recipe recopied", word));
        read_expect(16'h000C, 32'h52);
        encode_recipe_write_taken = recipe_write_toggle;
        read_expect(16'h000C, 32'h50);
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(16'h8000 + 16'd32 * 16'd31 + 16'(4 * lane), 32'h0);
    end
    check(recipe_write_toggle == encode_recipe_write_taken, "constants word of another recipe");
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(16'h8000 + 16'd32 * 16'd24 + 16'(4 * lane), 32'h0);
    end
    check(recipe_write_toggle == encode_recipe_write_taken, "word 0 of another recipe");

    // A second write before the encoder's copy joins that copy
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(16'h8000 + 16'd32 * 16'd16 + 16'(4 * lane), 32'h0);
    end
    check(recipe_write_toggle != encode_recipe_write_taken, "word 0 of the recipe recopied");
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(16'h8000 + 16'd32 * 16'd17 + 16'(4 * lane), 32'h0);
    end
    check(recipe_write_toggle != encode_recipe_write_taken, "a second write before the copy joins it");
    encode_recipe_write_taken = recipe_write_toggle;
    read_expect(16'h000C, 32'h50);

    // Rising edges of ENABLE before a unit takes its restart join it. The
    // stitcher, encoder and merger take theirs, the row buffer does not.
    write_ok(16'h0004, 32'h5);
    check(front_restart_toggle != front_restart_taken && row_restart_toggle != row_restart_taken
          && encode_restart_toggle != encode_restart_taken && blob_restart_toggle != blob_restart_taken,
          "enable asks every unit for a restart");
    front_restart_taken  = front_restart_toggle;
    encode_restart_taken = encode_restart_toggle;
    blob_restart_taken   = blob_restart_toggle;
    write_ok(16'h0004, 32'h4);
    write_ok(16'h0004, 32'h5);
    check(front_restart_toggle != front_restart_taken && encode_restart_toggle != encode_restart_taken
          && blob_restart_toggle != blob_restart_taken, "a second enable asks the units that took the first");
    check(row_restart_toggle != row_restart_taken, "a second enable before the row buffer acts joins the first");
    front_restart_taken  = front_restart_toggle;
    row_restart_taken    = row_restart_toggle;
    encode_restart_taken = encode_restart_toggle;
    blob_restart_taken   = blob_restart_toggle;
    write_ok(16'h0004, 32'h4);

    // pipeline enable and refusals
    toggle = row_restart_toggle;
    pulse(line_scored_pulse, 3);
    read_expect(16'h002C, 32'd3);
    write_ok(16'h0004, 32'h5);
    check(cfg_enable && row_restart_toggle != toggle, "enable raises the restart toggle");
    read_expect(16'h002C, 32'd0);
    write_ok(16'h0004, 32'h7);
    check(cfg_recipe == 3'd3 && row_restart_toggle != toggle, "enable held, no second restart");
    read_expect(16'h000C, 32'h52);
    recipe_active = 3'd3;

    writes = ffc_writes;
    write_refused(16'h4000, 32'h1);
    write_refused(16'h400C, 32'h1);
    check(ffc_writes == writes, "no table write while enabled");
    read_refused(16'h605C);
    read_refused(16'h8000);
    write_refused(16'h8000, 32'h1);
    write_refused(16'h0010, 32'd100);
    read_expect(16'h0010, 32'd64);
    read_expect(16'h000C, 32'h54);
    write_ok(16'h000C, 32'h4);

    // draining after the enable falls
    front_active = 1'b1;
    read_expect(16'h000C, 32'h50);
    write_ok(16'h0004, 32'h6);
    check(!cfg_enable, "enable cleared");
    read_expect(16'h000C, 32'h58);
    write_refused(16'h4000, 32'h1);
    write_refused(16'h0014, 32'd30);
    front_active = 1'b0;
    encode_busy  = 1'b1;
    read_expect(16'h000C, 32'h5C);
    encode_busy = 1'b0;
    blob_busy   = 1'b1;
    read_expect(16'h000C, 32'h5C);
    blob_busy = 1'b0;
    read_expect(16'h000C, 32'h54);
    write_ok(16'h000C, 32'h4);
    write_ok(16'h0014, 32'd30);
    read_expect(16'h0014, 32'd30);
    write_ok(16'h0014, 32'd64);

    // flush command
    toggle = flush_toggle;
    write_ok(16'h0008, 32'h1);
    check(flush_toggle != toggle, "flush raised");
    read_expect(16'h000C, 32'h51);
    write_ok(16'h0008, 32'h1);
    check(flush_toggle != toggle, "second flush while busy ignored");
    flush_done_toggle = flush_toggle;
    read_expect(16'h000C, 32'h50);
    write_ok(16'h0008, 32'h1);
    check(flush_toggle == toggle, "flush after the first completed");
    flush_done_toggle = flush_toggle;

    // gate status
    front_open  = 1'b0;
    encode_open = 1'b1;
    blob_open   = 1'b0;
    read_expect(16'h000C, 32'h20);
    front_open = 1'b1;
    blob_open  = 1'b1;

    // event counters
    pulse(line_scored_pulse, 2);
    pulse(run_overflow_pulse, 3);
    pulse(labels_exhausted_pulse, 4);
    pulse(split_pulse, 5);
    pulse(lines_discarded_pulse, 6);
    blobs_discarded_count = 9'd300;
    pulse(blobs_discarded_pulse, 2);
    fab_discards_count = 4'd9;
    pulse(fab_discards_pulse, 3);
    for (int camera = 0; camera < 4; camera++) begin
      repeat (camera + 1) begin
        @(negedge clk);
        framing_error_pulse[camera] = 1'b1;
        @(negedge clk);
        framing_error_pulse = 4'd0;
      end
    end
    read_expect(16'h002C, 32'd2);
    read_expect(16'h0030, 32'd3);
    read_expect(16'h0034, 32'd4);
    read_expect(16'h0038, 32'd5);
    read_expect(16'h003C, 32'd600);
    read_expect(16'h0040, 32'd6);
    read_expect(16'h0044, 32'h04030201);
    read_expect(16'h0048, 32'd27);

    blobs_discarded_count = 9'd511;
    pulse(blobs_discarded_pulse, 130);
    read_expect(16'h003C, 32'hFFFF);
    pulse(split_pulse, 300);
    @(negedge clk);
    framing_error_pulse = 4'b0100;
    repeat (300) @(negedge clk);
    framing_error_pulse = 4'd0;
    read_expect(16'h0044, 32'h04FF0201);
    read_expect(16'h0038, 32'd305);

    write_ok(16'h0008, 32'h2);
    for (int offset = 'h2C; offset <= 16'h48; offset += 4) begin
      read_expect(offset[15:0], 32'd0);
    end

    // table access answered only when the table is done
    table_latency = 300;
    writes = ffc_writes;
    write_ok(16'h4000 + 16'h0000, 32'hAAAA0000);
    write_ok(16'h4000 + 16'h0004, 32'hAAAA0001);
    write_ok(16'h4000 + 16'h0008, 32'hAAAA0002);
    write_ok(16'h4000 + 16'h000C, 32'hAAAA0003);
    check(ffc_writes == writes + 1, "slow table write done before its answer");
    table_latency = 6;

    // crossing reset during a table access drops the answer
    writes = ffc_writes;
    fork
      begin
        @(posedge ring_clk);
        request_write   <= 1'b1;
        request_address <= 16'h4000 + 16'h000C;
        request_data    <= 32'hBBBB0003;
        @(posedge ring_clk);
        request_toggle  <= ~request_toggle;
      end
      begin
        wait (ffc_table_request);
        repeat (2) @(posedge clk);
        crossing_rst = 1'b1;
        request_toggle <= 1'b0;
        repeat (30) @(posedge clk);
        crossing_rst = 1'b0;
      end
    join
    repeat (50) @(posedge clk);
    check(ffc_writes == writes + 1, "table write in flight made once");
    check(acknowledge_toggle == 1'b0 && !ffc_table_request, "answer dropped after the crossing reset");
    read_expect(16'h0000, 32'h44534531);

    // core reset
    pulse(split_pulse, 2);
    write_ok(16'h0004, 32'h3);
    rst          = 1'b1;
    crossing_rst = 1'b1;
    request_toggle = 1'b0;
    repeat (10) @(posedge clk);
    rst          = 1'b0;
    crossing_rst = 1'b0;
    read_expect(16'h0004, 32'h0);
    read_expect(16'h0038, 32'h0);
    check(!cfg_enable && !front_restart_toggle && !row_restart_toggle && !encode_restart_toggle
          && !blob_restart_toggle && !flush_toggle && !recipe_write_toggle, "toggles cleared by reset");

    $display("reg_bank_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $error("reg_bank_tb: watchdog");
    $finish;
  end

endmodule
