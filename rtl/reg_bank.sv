// ============================================================================
// reg_bank.sv   Registers, commands, counters and table access
// ============================================================================

module reg_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         crossing_rst,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge_toggle,
  output logic         response_error,
  output logic [31:0]  response_data,

  output logic         cfg_enable,
  output logic [2:0]   cfg_recipe,
  output logic [7:0]   cfg_overlap_0,
  output logic [7:0]   cfg_overlap_1,
  output logic [7:0]   cfg_overlap_2,
  output logic [12:0]  cfg_line_length,
  output logic [12:0]  cfg_threshold,
  output logic [3:0]   cfg_k,
  output logic [15:0]  cfg_height_limit,
  output logic         front_restart_toggle,
  output logic         row_restart_toggle,
  output logic         encode_restart_toggle,
  output logic         blob_restart_toggle,
  output logic         flush_toggle,
  output logic         recipe_write_toggle,

  output logic         ffc_table_request,
  output logic         ffc_table_write,
  output logic [9:0]   ffc_table_address,
  output logic [127:0] ffc_table_write_data,
  input  logic         ffc_table_acknowledge,
  input  logic [127:0] ffc_table_read_data,
  output logic         weight_table_request,
  output logic         weight_table_write,
  output logic [5:0]   weight_table_address,
  output logic [255:0] weight_table_write_data,
  input  logic         weight_table_acknowledge,
  input  logic [255:0] weight_table_read_data,

  input  logic         front_active,
  input  logic         front_restart_taken,
  input  logic         row_restart_taken,
  input  logic         encode_busy,
  input  logic         encode_restart_taken,
  input  logic         encode_recipe_write_taken,
  input  logic [2:0]   recipe_active,
  input  logic         blob_busy,
  input  logic         blob_restart_taken,
  input  logic         flush_done_toggle,
  input  logic         front_open,
  input  logic         encode_open,
  input  logic         blob_open,

  input  logic         lines_discarded_pulse,
  input  logic [3:0]   framing_error_pulse,
  input  logic         line_scored_pulse,
  input  logic         run_overflow_pulse,
  input  logic         labels_exhausted_pulse,
  input  logic         split_pulse,
  input  logic         blobs_discarded_pulse,
  input  logic [8:0]   blobs_discarded_count,
  input  logic         fab_discards_pulse,
  input  logic [3:0]   fab_discards_count
);

  localparam logic [31:0] ID_VALUE = 32'h44534531;

  localparam logic [4:0] INDEX_ID               = 5'd0;
  localparam logic [4:0] INDEX_CONTROL          = 5'd1;
  localparam logic [4:0] INDEX_COMMAND          = 5'd2;
  localparam logic [4:0] INDEX_STATUS           = 5'd3;
  localparam logic [4:0] INDEX_SEAM0            = 5'd4;
  localparam logic [4:0] INDEX_SEAM1            = 5'd5;
  localparam logic [4:0] INDEX_SEAM2            = 5'd6;
  localparam logic [4:0] INDEX_THRESHOLD        = 5'd7;
  localparam logic [4:0] INDEX_CLEANUP_K        = 5'd8;
  localparam logic [4:0] INDEX_HEIGHT_LIMIT     = 5'd9;
  localparam logic [4:0] INDEX_LINE_LENGTH      = 5'd10;
  localparam logic [4:0] INDEX_LINE_COUNT       = 5'd11;
  localparam logic [4:0] INDEX_RUN_OVERFLOW     = 5'd12;
  localparam logic [4:0] INDEX_LABELS_EXHAUSTED = 5'd13;
  localparam logic [4:0] INDEX_SPLITS           = 5'd14;
  localparam logic [4:0] INDEX_BLOBS_DISCARDED  = 5'd15;
  localparam logic [4:0] INDEX_LINES_DISCARDED  = 5'd16;
  localparam logic [4:0] INDEX_FRAMING_ERRORS   = 5'd17;
  localparam logic [4:0] INDEX_FAB_DISCARDS     = 5'd18;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_TABLE,
    ACCESS_RELEASE,
    ACCESS_ANSWER
  } access_t;

  access_t     access_state;
  logic        request_sync;
  logic        pending;
  logic        aborted;
  logic        hit_register;
  logic        hit_ffc;
  logic        hit_weight;
  logic        aligned;
  logic [4:0]  register_index;
  logic [2:0]  table_lane;
  logic        top_lane;
  logic        executing;
  logic        mapped;
  logic        write_register;
  logic        write_seam;
  logic        execute_table;
  logic        refuse;
  logic [31:0] read_value;
  logic [255:0] table_word;
  logic [9:0]  table_address;
  logic        table_write;
  logic        table_acknowledge;
  logic [31:0] table_read_lane;

  logic [7:0]  seam [3];
  logic        refused;
  logic        draining;
  logic        flush_busy;
  logic        recipe_pending;
  logic        clear_counters;
  logic        enable_rise;
  logic [9:0]  overlap_sum;
  logic [13:0] stitched_length;

  logic [15:0] line_count;
  logic [15:0] run_overflow_count;
  logic [15:0] labels_exhausted_count;
  logic [15:0] split_count;
  logic [15:0] blobs_discarded_total;
  logic [15:0] lines_discarded_count;
  logic [7:0]  framing_error_count [4];
  logic [15:0] fab_discards_total;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign draining       = ~cfg_enable & (front_active | encode_busy | blob_busy);
  assign flush_busy     = flush_toggle != flush_done_toggle;
  assign recipe_pending = (cfg_recipe != recipe_active) | (recipe_write_toggle != encode_recipe_write_taken);

  // --------------------------------------------------------------------------
  // Crossing from the ring node
  // --------------------------------------------------------------------------

  synchronizer u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign pending = request_sync != acknowledge_toggle;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      hit_register <= (request_address[15:7] == 9'd0) & (request_address[6:2] <= INDEX_FAB_DISCARDS);
      hit_ffc      <= request_address[15:14] == 2'b01;
      hit_weight   <= request_address[15:11] == 5'b10000;
      aligned      <= request_address[1:0] == 2'b00;
    end
  end

  assign register_index = request_address[6:2];
  assign table_lane     = hit_ffc ? {1'b0, request_address[3:2]} : request_address[4:2];
  assign top_lane       = hit_ffc ? (request_address[3:2] == 2'd3) : (request_address[4:2] == 3'd7);

  assign executing      = (access_state == ACCESS_EXECUTE) & ~crossing_rst;
  assign mapped         = (hit_register & aligned) | hit_ffc | hit_weight;
  assign write_register = hit_register & aligned & request_write;
  assign write_seam     = write_register & (register_index >= INDEX_SEAM0) & (register_index <= INDEX_SEAM2);

  // Tables and seams are written only while the pipeline is stopped, and
  // tables are neither read nor written at an unaligned address.
  always_comb begin
    if (hit_ffc || hit_weight) begin
      refuse = ~aligned | cfg_enable | draining;
    end else if (write_seam) begin
      refuse = cfg_enable | draining;
    end else begin
      refuse = 1'b0;
    end
  end

  assign execute_table = (hit_ffc | hit_weight) & ~refuse & ~(request_write & ~top_lane);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  assign table_acknowledge = ffc_table_acknowledge | weight_table_acknowledge;

  // A crossing reset before the access is made drops it. Once a table
  // handshake has started it runs to the end, but its answer is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      aborted      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          aborted <= 1'b0;
          if (pending && !crossing_rst) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_state <= crossing_rst ? ACCESS_IDLE : ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (crossing_rst) begin
            access_state <= ACCESS_IDLE;
          end else if (execute_table) begin
            access_state <= ACCESS_TABLE;
          end else begin
            access_state <= ACCESS_ANSWER;
          end
        end
        ACCESS_TABLE: begin
          aborted <= aborted | crossing_rst;
          if (table_acknowledge) begin
            access_state <= ACCESS_RELEASE;
          end
        end
        ACCESS_RELEASE: begin
          aborted <= aborted | crossing_rst;
          if (!table_acknowledge) begin
            access_state <= ACCESS_ANSWER;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_state == ACCESS_ANSWER && !aborted) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_comb begin
    case (register_index)
      INDEX_ID:               read_value = ID_VALUE;
      INDEX_CONTROL:          read_value = {28'd0, cfg_recipe, cfg_enable};
      INDEX_STATUS:           read_value = {25'd0, blob_open, encode_open, front_open, draining,
                                            refused, recipe_pending, flush_busy};
      INDEX_SEAM0:            read_value = {24'd0, seam[0]};
      INDEX_SEAM1:            read_value = {24'd0, seam[1]};
      INDEX_SEAM2:            read_value = {24'd0, seam[2]};
      INDEX_THRESHOLD:        read_value = {19'd0, cfg_threshold};
      INDEX_CLEANUP_K:        read_value = {28'd0, cfg_k};
      INDEX_HEIGHT_LIMIT:     read_value = {16'd0, cfg_height_limit};
      INDEX_LINE_LENGTH:      read_value = {19'd0, cfg_line_length};
      INDEX_LINE_COUNT:       read_value = {16'd0, line_count};
      INDEX_RUN_OVERFLOW:     read_value = {16'd0, run_overflow_count};
      INDEX_LABELS_EXHAUSTED: read_value = {16'd0, labels_exhausted_count};
      INDEX_SPLITS:           read_value = {16'd0, split_count};
      INDEX_BLOBS_DISCARDED:  read_value = {16'd0, blobs_discarded_total};
      INDEX_LINES_DISCARDED:  read_value = {16'd0, lines_discarded_count};
      INDEX_FRAMING_ERRORS:   read_value = {framing_error_count[3], framing_error_count[2],
                                            framing_error_count[1], framing_error_count[0]};
      INDEX_FAB_DISCARDS:     read_value = {16'd0, fab_discards_total};
      default:                read_value = 32'd0;
    endcase
  end

  assign table_read_lane = ffc_table_request ? ffc_table_read_data[32 * table_lane[1:0] +: 32]
                                             : weight_table_read_data[32 * table_lane +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      response_error <= 1'b1;
      response_data  <= 32'd0;
    end else if (executing) begin
      response_error <= ~mapped | refuse;
      if (hit_register && !request_write) begin
        response_data <= read_value;
      end
    end else if (access_state == ACCESS_TABLE && table_acknowledge && !table_write) begin
      response_data <= table_read_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  // One staging register serves both tables. The top lane is written into
  // it as well, so the whole word goes to the table from one register.
  // Each lane has its own clock gate, opened only by a write to that lane,
  // since the 256 staging flops would otherwise toggle their clocks idle.
  // The write enable stays on the flops too, so a gate held open changes
  // nothing.
  logic       table_access;
  logic [7:0] lane_write;
  logic [7:0] lane_clk;

  assign table_access = executing && (hit_ffc || hit_weight) && !refuse;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_write[lane] = table_access && request_write && (table_lane == lane);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic [31:0] lane_value;

    always_ff @(posedge lane_clk[lane]) begin
      if (lane_write[lane]) begin
        lane_value <= request_data;
      end
    end

    assign table_word[32 * lane +: 32] = lane_value;
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      table_address <= hit_ffc ? request_address[13:4] : {4'd0, request_address[10:5]};
      table_write   <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ffc_table_request    <= 1'b0;
      weight_table_request <= 1'b0;
    end else if (executing && execute_table) begin
      ffc_table_request    <= hit_ffc;
      weight_table_request <= hit_weight;
    end else if (access_state == ACCESS_TABLE && table_acknowledge) begin
      ffc_table_request    <= 1'b0;
      weight_table_request <= 1'b0;
    end
  end

  assign ffc_table_write         = table_write;
  assign ffc_table_address       = table_address;
  assign ffc_table_write_data    = table_word[127:0];
  assign weight_table_write      = table_write;
  assign weight_table_address    = table_address[5:0];
  assign weight_table_write_data = table_word;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  assign enable_rise    = executing & write_register & (register_index == INDEX_CONTROL) & request_data[0] & ~cfg_enable;
  assign clear_counters = executing & write_register & (register_index == INDEX_COMMAND) & request_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable       <= 1'b0;
      cfg_recipe       <= 3'd0;
      seam[0]          <= 8'd64;
      seam[1]          <= 8'd64;
      seam[2]          <= 8'd64;
      cfg_threshold    <= 13'd0;
      cfg_k            <= 4'd1;
      cfg_height_limit <= 16'd0;
    end else if (executing && write_register && !refuse) begin
      case (register_index)
        INDEX_CONTROL: begin
          cfg_enable <= request_data[0];
          cfg_recipe <= request_data[3:1];
        end
        INDEX_SEAM0:        seam[0]          <= request_data[7:0];
        INDEX_SEAM1:        seam[1]          <= request_data[7:0];
        INDEX_SEAM2:        seam[2]          <= request_data[7:0];
        INDEX_THRESHOLD:    cfg_threshold    <= request_data[12:0];
        INDEX_CLEANUP_K:    cfg_k            <= request_data[3:0];
        INDEX_HEIGHT_LIMIT: cfg_height_limit <= request_data[15:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command toggles and sticky status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      front_restart_toggle  <= 1'b0;
      row_restart_toggle    <= 1'b0;
      encode_restart_toggle <= 1'b0;
      blob_restart_toggle   <= 1'b0;
      flush_toggle          <= 1'b0;
      recipe_write_toggle   <= 1'b0;
      refused               <= 1'b0;
    end else begin
      // Each unit has its own restart toggle, which flips only where the
      // unit has taken the one before. A second rising edge of ENABLE
      // before a unit acts asks it for the restart that it still owes, so
      // no pair of edges can cancel (specification, section 15.1).
      if (enable_rise) begin
        if (front_restart_toggle == front_restart_taken) begin
          front_restart_toggle <= ~front_restart_toggle;
        end
        if (row_restart_toggle == row_restart_taken) begin
          row_restart_toggle <= ~row_restart_toggle;
        end
        if (encode_restart_toggle == encode_restart_taken) begin
          encode_restart_toggle <= ~encode_restart_toggle;
        end
        if (blob_restart_toggle == blob_restart_taken) begin
          blob_restart_toggle <= ~blob_restart_toggle;
        end
      end

      if (executing && write_register && register_index == INDEX_COMMAND && request_data[0] && !flush_busy) begin
        flush_toggle <= ~flush_toggle;
      end

      // The encoder recopies the recipe only after the word is in the table.
      // A write before the encoder has taken the last one joins that copy.
      if (access_state == ACCESS_TABLE && table_acknowledge && weight_table_request && table_write
          && table_address[5:3] == cfg_recipe && (table_address[2:0] <= 3'd4 || table_address[2:0] == 3'd7)
          && recipe_write_toggle == encode_recipe_write_taken) begin
        recipe_write_toggle <= ~recipe_write_toggle;
      end

      if (executing && refuse) begin
        refused <= 1'b1;
      end else if (executing && write_register && register_index == INDEX_STATUS && request_data[2]) begin
        refused <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Overlaps and line length
  // --------------------------------------------------------------------------

  assign cfg_overlap_0 = (seam[0][7:3] == 5'd0) ? 8'd8 : {seam[0][7:1], 1'b0};
  assign cfg_overlap_1 = (seam[1][7:3] == 5'd0) ? 8'd8 : {seam[1][7:1], 1'b0};
  assign cfg_overlap_2 = (seam[2][7:3] == 5'd0) ? 8'd8 : {seam[2][7:1], 1'b0};

  assign overlap_sum     = {2'd0, cfg_overlap_0} + {2'd0, cfg_overlap_1} + {2'd0, cfg_overlap_2};
  assign stitched_length = 14'd8192 - {4'd0, overlap_sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_line_length <= 13'd8000;
    end else begin
      cfg_line_length <= (stitched_length > 14'd8000) ? 13'd8000 : stitched_length[12:0];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  saturating_counter u_line_count (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters | enable_rise),
    .event_pulse (line_scored_pulse),
    .step        (1'b1),
    .count       (line_count)
  );

  saturating_counter u_run_overflow (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (run_overflow_pulse),
    .step        (1'b1),
    .count       (run_overflow_count)
  );

  saturating_counter u_labels_exhausted (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (labels_exhausted_pulse),
    .step        (1'b1),
    .count       (labels_exhausted_count)
  );

  saturating_counter u_splits (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (split_pulse),
    .step        (1'b1),
    .count       (split_count)
  );

  saturating_counter #(
    .STEP_WIDTH (9)
  ) u_blobs_discarded (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (blobs_discarded_pulse),
    .step        (blobs_discarded_count),
    .count       (blobs_discarded_total)
  );

  saturating_counter u_lines_discarded (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (lines_discarded_pulse),
    .step        (1'b1),
    .count       (lines_discarded_count)
  );

  for (genvar camera = 0; camera < 4; camera++) begin : g_framing
    saturating_counter #(
      .WIDTH (8)
    ) u_framing_errors (
      .clk         (clk),
      .rst         (rst),
      .clear       (clear_counters),
      .event_pulse (framing_error_pulse[camera]),
      .step        (1'b1),
      .count       (framing_error_count[camera])
    );
  end

  saturating_counter #(
    .STEP_WIDTH (4)
  ) u_fab_discards (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse (fab_discards_pulse),
    .step        (fab_discards_count),
    .count       (fab_discards_total)
  );

endmodule
