// ============================================================================
// encoder.sv   Weight fetch, MAC trees and requantization
// ============================================================================

module encoder #(
  parameter int MAC_COLUMNS = 40
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   cfg_recipe,
  input  logic         restart_toggle,
  input  logic         recipe_write_toggle,

  input  logic         weight_table_request,
  input  logic         weight_table_write,
  input  logic [5:0]   weight_table_address,
  input  logic [255:0] weight_table_write_data,
  output logic         weight_table_acknowledge,
  output logic [255:0] weight_table_read_data,

  input  logic         window_valid,
  output logic         window_ready,
  input  logic [71:0]  window_pixels,
  input  logic [12:0]  window_column,
  input  logic [15:0]  window_line,
  input  logic         window_scored,
  input  logic         window_last,
  input  logic         window_flush,

  output logic         score_valid,
  output logic [12:0]  score_value,
  output logic [12:0]  score_column,
  output logic [15:0]  score_line,
  output logic         score_scored,
  output logic         score_last,
  output logic         score_flush,
  input  logic [5:0]   run_queue_free,

  input  logic         row_buffer_busy,
  input  logic         cleanup_busy,
  output logic         encode_busy,
  output logic         encode_restart_taken,
  output logic         encode_recipe_write_taken,
  output logic [2:0]   recipe_active
);

  // --------------------------------------------------------------------------
  // Slot map
  // --------------------------------------------------------------------------

  localparam int TREES        = MAC_COLUMNS / 8;
  localparam int SLOT_CYCLES  = (152 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int TREE_CYCLES  = 19;
  localparam int WEIGHT_WORDS = 5;
  localparam int EXTRA_CYCLE  = 8 / TREES;
  localparam int EXTRA_TREE   = 8 % TREES;
  localparam int SCORE_CYCLE  = 18 / TREES;

  // pipeline stages, in cycles after the slot cycle
  localparam int OPERAND_STAGE    = 2;
  localparam int PRODUCT_STAGE    = 5;
  localparam int ACCUMULATE_STAGE = 8;
  localparam int RESULT_STAGE     = 10;
  localparam int SCORE_STAGE      = 11;

  // Layer 2 of a pixel starts once its last layer 1 output is written, and
  // layer 3 once its last layer 2 output is written. The distances are
  // counted in slots: two and two at 32 columns, three and three at 40.
  localparam int LAYER1_LAST   = 7 / TREES + RESULT_STAGE + 1;
  localparam int LAYER2_FIRST  = 9 / TREES + OPERAND_STAGE;
  localparam int LAYER2_SLOTS  = (LAYER1_LAST - LAYER2_FIRST + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int LAYER2_LAST   = 16 / TREES + RESULT_STAGE + 1;
  localparam int LAYER3_FIRST  = 17 / TREES + OPERAND_STAGE;
  localparam int LAYER3_SLOTS  = (LAYER2_LAST - LAYER3_FIRST + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam logic LAYER2_BANK = LAYER2_SLOTS % 2 == 1;
  localparam logic LAYER3_BANK = LAYER3_SLOTS % 2 == 1;

  // A pixel's score leaves SCORE_DELAY cycles after its window was taken.
  localparam int SCORE_DELAY = (LAYER2_SLOTS + LAYER3_SLOTS) * SLOT_CYCLES + SCORE_CYCLE + SCORE_STAGE;
  localparam int SCORE_SLOTS = SCORE_DELAY / SLOT_CYCLES;
  localparam int SCORE_ENTRY = (SCORE_DELAY % SLOT_CYCLES == 0) ? SCORE_SLOTS - 1 : SCORE_SLOTS;
  localparam int IN_FLIGHT   = SCORE_SLOTS + 1;

  // Windows are taken only while the run queue can hold every entry that the
  // pixels in flight here and in the cleanup may still push. A run needs a
  // cleared pixel after it, so those pixels close at most one run in two.
  // The last run of a line, its two end markers and the lag of run_room add
  // four more.
  localparam int CLEANUP_DEPTH = 8;
  localparam int RUN_RESERVE   = (IN_FLIGHT + CLEANUP_DEPTH + 1) / 2 + 4;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_COPY_READ,
    CONTROL_COPY_WAIT,
    CONTROL_COPY_LOAD,
    CONTROL_ACCESS,
    CONTROL_ACCESS_WAIT,
    CONTROL_ACKNOWLEDGE
  } control_t;

  typedef struct packed {
    logic [12:0] column;
    logic [15:0] line;
    logic        scored;
    logic        last;
    logic        flush;
  } pixel_info_t;

  control_t           control_state;
  logic               take;
  logic               between_lines;
  logic               pipeline_empty;
  logic               run_room;
  logic               reset_copy;
  logic               restart_request;
  logic               recipe_write_request;
  logic [2:0]         recipe_requested;
  logic               access_request;
  logic               copy_pending;

  logic [2:0]         slot_cycle;
  logic               slot_parity;
  logic [2:0]         tag_cycle  [1:SCORE_STAGE];
  logic               tag_parity [1:SCORE_STAGE];
  logic [SCORE_ENTRY:0] chain_valid;
  pixel_info_t        chain_info [SCORE_ENTRY+1];
  logic [71:0]        window_held;

  logic               weight_enable;
  logic               weight_write;
  logic [5:0]         weight_address;
  logic [255:0]       weight_read_data;
  logic               read_pending;
  logic [255:0]       read_word;
  logic               copy_full;
  logic               copy_first;
  logic [2:0]         copy_index;
  logic [2:0]         copy_recipe;
  logic [2:0]         copy_word;
  logic [1:0]         load_pending;
  logic [2:0]         load_index [2];
  logic [63:0]        weight_file [TREE_CYCLES];
  logic signed [7:0]  column_weights [TREES][8];

  logic signed [11:0] layer1_bias [8];
  logic signed [11:0] layer2_bias [8];
  logic signed [11:0] layer3_bias [2];
  logic        [3:0]  layer1_shift;
  logic        [3:0]  layer2_shift;
  logic        [3:0]  layer3_shift;

  logic        [7:0]  operands      [TREES][8];
  logic signed [16:0] products      [TREES][8];
  logic signed [19:0] tree_sums     [TREES];
  logic signed [19:0] delayed_sums  [TREES];
  logic signed [16:0] addends       [TREES];
  logic        [3:0]  shifts        [TREES];
  logic signed [11:0] biases        [TREES];
  logic               signed_output [TREES];
  logic signed [11:0] results       [TREES];
  logic signed [16:0] extra_products [8];

  logic        [7:0]  hidden1 [2][8];
  logic        [7:0]  hidden2 [2][8];
  logic signed [11:0] layer3_outputs [2];
  logic               hidden1_enable [8];
  logic               hidden2_enable [8];
  logic               layer3_enable  [2];
  logic        [7:0]  hidden1_next   [8];
  logic        [7:0]  hidden2_next   [8];
  logic signed [11:0] layer3_next    [2];

  // --------------------------------------------------------------------------
  // Requests from reg_bank
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_request   <= 1'b0;
      recipe_write_request <= 1'b0;
      recipe_requested  <= 3'd0;
      access_request    <= 1'b0;
      run_room          <= 1'b0;
    end else begin
      restart_request   <= restart_toggle;
      recipe_write_request <= recipe_write_toggle;
      recipe_requested  <= cfg_recipe;
      access_request    <= weight_table_request;
      run_room          <= run_queue_free >= 6'(RUN_RESERVE);
    end
  end

  assign copy_pending = reset_copy
                      | (restart_request != encode_restart_taken)
                      | (recipe_write_request != encode_recipe_write_taken)
                      | (recipe_requested != recipe_active);

  // A core reset alone copies only the constants word, as ENABLE is low
  // after it and any later write or enable copies the whole recipe.
  assign copy_full = (restart_request != encode_restart_taken)
                   | (recipe_write_request != encode_recipe_write_taken)
                   | (recipe_requested != recipe_active);

  // --------------------------------------------------------------------------
  // Slot counter and stage tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle  <= 3'd0;
      slot_parity <= 1'b0;
    end else if (slot_cycle == 3'(SLOT_CYCLES - 1)) begin
      slot_cycle  <= 3'd0;
      slot_parity <= ~slot_parity;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    tag_cycle[1]  <= slot_cycle;
    tag_parity[1] <= slot_parity;
    for (int stage = 2; stage <= SCORE_STAGE; stage++) begin
      tag_cycle[stage]  <= tag_cycle[stage-1];
      tag_parity[stage] <= tag_parity[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Window take
  // --------------------------------------------------------------------------

  // A pending copy or table access holds the next line until the pipeline
  // has emptied, so the old recipe finishes the line in progress.
  assign window_ready = (slot_cycle == 3'd0)
                      & (control_state == CONTROL_IDLE)
                      & ~(between_lines & (copy_pending | access_request))
                      & run_room;

  assign take = window_valid & window_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      between_lines <= 1'b1;
    end else if (take) begin
      between_lines <= window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      window_held <= window_pixels;
    end
  end

  // pixels in flight, one entry a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= '0;
    end else if (slot_cycle == 3'd0) begin
      chain_valid <= {chain_valid[SCORE_ENTRY-1:0], take};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd0) begin
      chain_info[0] <= {window_column, window_line, window_scored, window_last, window_flush};
      for (int entry = 1; entry <= SCORE_ENTRY; entry++) begin
        chain_info[entry] <= chain_info[entry-1];
      end
    end
  end

  assign pipeline_empty = chain_valid == '0;

  // --------------------------------------------------------------------------
  // Copies and table access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      control_state             <= CONTROL_IDLE;
      weight_table_acknowledge  <= 1'b0;
      reset_copy                <= 1'b1;
      recipe_active             <= 3'd0;
      encode_restart_taken      <= 1'b0;
      encode_recipe_write_taken <= 1'b0;
      copy_first                <= 1'b0;
      copy_index                <= 3'd0;
    end else begin
      case (control_state)
        CONTROL_IDLE: begin
          if (between_lines && pipeline_empty && copy_pending) begin
            control_state <= CONTROL_COPY_READ;
            copy_first    <= 1'b1;
            copy_index    <= copy_full ? 3'd0 : 3'(WEIGHT_WORDS);
          end else if (between_lines && pipeline_empty && access_request) begin
            control_state <= CONTROL_ACCESS;
          end
        end
        CONTROL_COPY_READ: begin
          if (copy_first) begin
            recipe_active             <= recipe_requested;
            encode_restart_taken      <= restart_request;
            encode_recipe_write_taken <= recipe_write_request;
            reset_copy                <= 1'b0;
          end
          copy_first <= 1'b0;
          copy_index <= copy_index + 3'd1;
          if (copy_index == 3'(WEIGHT_WORDS)) begin
            control_state <= CONTROL_COPY_WAIT;
          end
        end
        CONTROL_COPY_WAIT: begin
          control_state <= CONTROL_COPY_LOAD;
        end
        CONTROL_ACCESS: begin
          control_state <= CONTROL_ACCESS_WAIT;
        end
        CONTROL_ACCESS_WAIT: begin
          weight_table_acknowledge <= 1'b1;
          control_state            <= CONTROL_ACKNOWLEDGE;
        end
        CONTROL_ACKNOWLEDGE: begin
          if (!access_request) begin
            weight_table_acknowledge <= 1'b0;
            control_state            <= CONTROL_IDLE;
          end
        end
        default: begin
          control_state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // The first read of a copy takes the requested recipe, and the later ones
  // the recipe that it made active.
  assign copy_recipe = copy_first ? recipe_requested : recipe_active;
  assign copy_word   = (copy_index == 3'(WEIGHT_WORDS)) ? 3'd7 : copy_index;

  // constants word
  always_ff @(posedge clk) begin
    if (control_state == CONTROL_COPY_LOAD) begin
      for (int output_index = 0; output_index < 8; output_index++) begin
        layer1_bias[output_index] <= read_word[12*output_index +: 12];
        layer2_bias[output_index] <= read_word[96 + 12*output_index +: 12];
      end
      layer3_bias[0] <= read_word[192 +: 12];
      layer3_bias[1] <= read_word[204 +: 12];
      layer1_shift   <= read_word[216 +: 4];
      layer2_shift   <= read_word[220 +: 4];
      layer3_shift   <= read_word[224 +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Weight table
  // --------------------------------------------------------------------------

  assign weight_enable = (control_state == CONTROL_COPY_READ)
                       | (control_state == CONTROL_ACCESS);

  assign weight_write = (control_state == CONTROL_ACCESS) & weight_table_write;

  always_comb begin
    if (control_state == CONTROL_ACCESS) begin
      weight_address = weight_table_address;
    end else begin
      weight_address = {copy_recipe, copy_word};
    end
  end

  sram_64x256 u_weights (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_table_write_data),
    .read_data  (weight_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= weight_enable & ~weight_write;
    end
  end

  // word register next to the macro, then the fan-out register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= weight_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Weight register file
  // --------------------------------------------------------------------------

  // Word k of a copy holds tree cycles 4k to 4k+3, 64 bits each.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 2'd0;
    end else begin
      load_pending <= {load_pending[0], (control_state == CONTROL_COPY_READ) && (copy_index != 3'(WEIGHT_WORDS))};
    end
  end

  always_ff @(posedge clk) begin
    load_index[0] <= copy_index;
    load_index[1] <= load_index[0];
  end

  always_ff @(posedge clk) begin
    for (int tree_cycle = 0; tree_cycle < TREE_CYCLES; tree_cycle++) begin
      if (load_pending[1] && load_index[1] == 3'(tree_cycle / 4)) begin
        weight_file[tree_cycle] <= read_word[64*(tree_cycle % 4) +: 64];
      end
    end
  end

  // Each column's weight register takes, one cycle ahead of its operand, the
  // tree cycle of the next slot cycle from its tree's part of the file.
  always_ff @(posedge clk) begin
    int tree_cycle;
    for (int tree = 0; tree < TREES; tree++) begin
      for (int column = 0; column < 8; column++) begin
        column_weights[tree][column] <= 8'sd0;
        for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
          tree_cycle = TREES * cycle + tree;
          if (tag_cycle[OPERAND_STAGE] == 3'(cycle) && tree_cycle < TREE_CYCLES) begin
            column_weights[tree][column] <= weight_file[tree_cycle][8*column +: 8];
          end
        end
      end
    end
  end

  assign weight_table_read_data = read_word;

  // --------------------------------------------------------------------------
  // Column operands
  // --------------------------------------------------------------------------

  always_comb begin
    int tree_cycle;
    for (int tree = 0; tree < TREES; tree++) begin
      for (int column = 0; column < 8; column++) begin
        operands[tree][column] = 8'd0;
        for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
          tree_cycle = TREES * cycle + tree;
          if (tag_cycle[OPERAND_STAGE] == 3'(cycle)) begin
            if (tree_cycle < 8) begin
              operands[tree][column] = window_held[8*column +: 8];
            end else if (tree_cycle == 8) begin
              operands[tree][column] = window_held[64 +: 8];
            end else if (tree_cycle <= 16) begin
              operands[tree][column] = hidden1[tag_parity[OPERAND_STAGE] ^ LAYER2_BANK][column];
            end else if (tree_cycle <= 18) begin
              operands[tree][column] = hidden2[tag_parity[OPERAND_STAGE] ^ LAYER3_BANK][column];
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Columns and trees
  // --------------------------------------------------------------------------

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    for (genvar column = 0; column < 8; column++) begin : g_column
      mac_column u_column (
        .clk          (clk),
        .weight       (column_weights[tree][column]),
        .next_operand (operands[tree][column]),
        .product      (products[tree][column])
      );
    end

    adder_tree u_tree (
      .clk      (clk),
      .products (products[tree]),
      .sum      (tree_sums[tree])
    );

    requantizer u_requantizer (
      .clk           (clk),
      .sum           (delayed_sums[tree]),
      .addend        (addends[tree]),
      .shift         (shifts[tree]),
      .bias          (biases[tree]),
      .signed_output (signed_output[tree]),
      .result        (results[tree])
    );
  end

  // Input 8 of layer 1 is multiplied two slot cycles after the first layer 1
  // sums, so every sum waits one cycle before it is accumulated.
  always_ff @(posedge clk) begin
    if (tag_cycle[PRODUCT_STAGE] == 3'(EXTRA_CYCLE)) begin
      for (int column = 0; column < 8; column++) begin
        extra_products[column] <= products[EXTRA_TREE][column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tree = 0; tree < TREES; tree++) begin
      delayed_sums[tree] <= tree_sums[tree];
    end
  end

  // --------------------------------------------------------------------------
  // Requantization
  // --------------------------------------------------------------------------

  always_comb begin
    int tree_cycle;
    for (int tree = 0; tree < TREES; tree++) begin
      addends[tree]       = 17'sd0;
      shifts[tree]        = 4'd0;
      biases[tree]        = 12'sd0;
      signed_output[tree] = 1'b0;
      for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
        tree_cycle = TREES * cycle + tree;
        if (tag_cycle[ACCUMULATE_STAGE] == 3'(cycle)) begin
          if (tree_cycle < 8) begin
            addends[tree] = extra_products[tree_cycle % 8];
            shifts[tree]  = layer1_shift;
            biases[tree]  = layer1_bias[tree_cycle % 8];
          end else if (tree_cycle >= 9 && tree_cycle <= 16) begin
            shifts[tree] = layer2_shift;
            biases[tree] = layer2_bias[(tree_cycle - 9) % 8];
          end else if (tree_cycle >= 17 && tree_cycle <= 18) begin
            shifts[tree]        = layer3_shift;
            biases[tree]        = layer3_bias[(tree_cycle - 17) % 2];
            signed_output[tree] = 1'b1;
          end
        end
      end
    end
  end

  // result routing
  always_comb begin
    int tree_cycle;
    for (int output_index = 0; output_index < 8; output_index++) begin
      hidden1_enable[output_index] = 1'b0;
      hidden2_enable[output_index] = 1'b0;
      hidden1_next[output_index]   = 8'd0;
      hidden2_next[output_index]   = 8'd0;
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      layer3_enable[output_index] = 1'b0;
      layer3_next[output_index]   = 12'sd0;
    end
    for (int tree = 0; tree < TREES; tree++) begin
      for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
        tree_cycle = TREES * cycle + tree;
        if (tag_cycle[RESULT_STAGE] == 3'(cycle)) begin
          if (tree_cycle < 8) begin
            hidden1_enable[tree_cycle % 8] = 1'b1;
            hidden1_next[tree_cycle % 8]   = results[tree][7:0];
          end else if (tree_cycle >= 9 && tree_cycle <= 16) begin
            hidden2_enable[(tree_cycle - 9) % 8] = 1'b1;
            hidden2_next[(tree_cycle - 9) % 8]   = results[tree][7:0];
          end else if (tree_cycle >= 17 && tree_cycle <= 18) begin
            layer3_enable[(tree_cycle - 17) % 2] = 1'b1;
            layer3_next[(tree_cycle - 17) % 2]   = results[tree];
          end
        end
      end
    end
  end

  // Hidden values are banked by slot parity. A bank is read LAYER2_SLOTS or
  // LAYER3_SLOTS slots after it was written, before the pixel two slots
  // later writes it again, while the next pixel fills the other one.
  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 8; output_index++) begin
      if (hidden1_enable[output_index]) begin
        hidden1[tag_parity[RESULT_STAGE]][output_index] <= hidden1_next[output_index];
      end
      if (hidden2_enable[output_index]) begin
        hidden2[tag_parity[RESULT_STAGE]][output_index] <= hidden2_next[output_index];
      end
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      if (layer3_enable[output_index]) begin
        layer3_outputs[output_index] <= layer3_next[output_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Score
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= (tag_cycle[SCORE_STAGE] == 3'(SCORE_CYCLE)) & chain_valid[SCORE_ENTRY];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_cycle[SCORE_STAGE] == 3'(SCORE_CYCLE)) begin
      score_value  <= layer3_outputs[1] - layer3_outputs[0];
      score_column <= chain_info[SCORE_ENTRY].column;
      score_line   <= chain_info[SCORE_ENTRY].line;
      score_scored <= chain_info[SCORE_ENTRY].scored;
      score_last   <= chain_info[SCORE_ENTRY].last;
      score_flush  <= chain_info[SCORE_ENTRY].flush;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_busy <= 1'b1;
    end else begin
      encode_busy <= ~pipeline_empty
                   | (control_state != CONTROL_IDLE)
                   | copy_pending
                   | access_request
                   | score_valid
                   | row_buffer_busy
                   | cleanup_busy;
    end
  end

endmodule
