// ============================================================================
// row_buffer.sv   Two stored lines and the 3x3 window former
// ============================================================================

module row_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic [12:0]  cfg_line_length,
  input  logic         restart_toggle,
  output logic         restart_taken,

  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [7:0]   pixel_value,
  input  logic         pixel_first,
  input  logic         pixel_flush,

  output logic         window_valid,
  input  logic         window_ready,
  output logic [71:0]  window_pixels,
  output logic [12:0]  window_column,
  output logic [15:0]  window_line,
  output logic         window_scored,
  output logic         window_last,
  output logic         window_flush,

  output logic         row_buffer_busy
);

  localparam int TOP    = 0;
  localparam int CENTRE = 1;
  localparam int BOTTOM = 2;

  logic [12:0] last_index;
  logic [12:0] last_column;
  logic [12:0] column;
  logic [2:0]  lane;
  logic [9:0]  word_index;
  logic        accept;
  logic        line_start;
  logic        end_pending;
  logic        end_step;
  logic        emit;
  logic        restart_now;

  logic        write_group;
  logic        group_next;
  logic        top_written;
  logic        centre_written;
  logic        bottom_written;
  logic        top_written_next;
  logic        centre_written_next;
  logic [15:0] next_number;
  logic [15:0] bottom_number;
  logic [15:0] centre_number;
  logic [15:0] line_number;

  logic [63:0] fetched_word [2];
  logic [63:0] stored_word  [2];
  logic [7:0]  group_pixel  [2];
  logic [7:0]  right_column  [3];
  logic [7:0]  middle_column [3];
  logic [7:0]  left_column   [3];

  logic        read_start;
  logic        read_request;
  logic        read_pending;
  logic [9:0]  read_word;
  logic [63:0] line_word;
  logic        write_start;
  logic        write_request;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_read_data [8];

  // --------------------------------------------------------------------------
  // Pixel acceptance
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    last_index <= cfg_line_length - 13'd1;
  end

  // The window register is the only buffer, so a pixel is taken only when
  // it is free, and the end window of a line goes out before the next line.
  assign pixel_ready = ~end_pending & ~window_valid;
  assign accept      = pixel_valid & pixel_ready;
  assign end_step    = end_pending & ~window_valid;
  assign line_start  = accept & pixel_first;
  assign emit        = (accept & ~pixel_first) | end_step;
  assign restart_now = line_start & (restart_toggle != restart_taken);

  assign column     = pixel_first ? 13'd0 : last_column + 13'd1;
  assign lane       = column[2:0];
  assign word_index = column[12:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= 13'd0;
      end_pending <= 1'b0;
    end else begin
      if (accept) begin
        last_column <= column;
      end
      if (accept && column == last_index) begin
        end_pending <= 1'b1;
      end else if (end_step) begin
        end_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------

  // A restart clears the centre flag alone. The top line is read only below
  // a written centre line, so its flag needs no clearing.
  assign top_written_next    = line_start ? centre_written : top_written;
  assign centre_written_next = line_start ? ~restart_now & bottom_written : centre_written;
  assign group_next          = line_start ? ~write_group : write_group;
  assign line_number         = restart_now ? 16'd0 : next_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_group    <= 1'b0;
      top_written    <= 1'b0;
      centre_written <= 1'b0;
      bottom_written <= 1'b0;
      next_number    <= 16'd0;
      bottom_number  <= 16'd0;
      centre_number  <= 16'd0;
      restart_taken  <= 1'b0;
    end else if (line_start) begin
      write_group    <= group_next;
      top_written    <= top_written_next;
      centre_written <= centre_written_next;
      bottom_written <= ~pixel_flush;
      next_number    <= pixel_flush ? line_number : line_number + 16'd1;
      bottom_number  <= line_number;
      centre_number  <= bottom_number;
      restart_taken  <= restart_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Stored line words
  // --------------------------------------------------------------------------

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      group_pixel[group] = (lane == 3'd0) ? fetched_word[group][7:0] : stored_word[group][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int group = 0; group < 2; group++) begin
        stored_word[group] <= ((lane == 3'd0) ? fetched_word[group] : stored_word[group]) >> 8;
      end
    end
  end

  // The next word of both stored lines is read in the cycle after the first
  // pixel of a word, and word 0 of the next pair after the first pixel of
  // the last word.
  assign read_start = accept & (lane == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_request <= read_start;
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_word <= (word_index == last_index[12:3]) ? 10'd0 : word_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      for (int group = 0; group < 2; group++) begin
        fetched_word[group] <= bank_read_data[4*group + int'(read_word[9:8])];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Incoming line words
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // Constant slices: a variable-offset part-select write becomes a
    // negative shift in the flattened RTL, and a Verilator model of that
    // evaluates it wrongly.
    for (int position = 0; position < 8; position++) begin
      if (accept && lane == position) begin
        line_word[8*position +: 8] <= pixel_value;
      end
    end
  end

  // Each word is written two cycles after its last pixel. The next pixel
  // waits at least a cycle for the window register, so the write never
  // meets the read that this pixel or the next one starts.
  assign write_start = accept & ((lane == 3'd7) | (column == last_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_request <= write_start;
      write_pending <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_word <= word_index;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank]  = write_pending & (write_group == 1'(bank / 4)) & (write_word[9:8] == 2'(bank % 4));
      bank_enable[bank] = bank_write[bank] | (read_request & (read_word[9:8] == 2'(bank % 4)));
    end
  end

  assign bank_address = write_pending ? write_word[7:0] : read_word[7:0];

  sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[3])
  );

  sram_256x64 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[4])
  );

  sram_256x64 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[5])
  );

  sram_256x64 u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[6])
  );

  sram_256x64 u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address),
    .write_data (line_word),
    .read_data  (bank_read_data[7])
  );

  // --------------------------------------------------------------------------
  // Window former
  // --------------------------------------------------------------------------

  // Unwritten lines and the column past the line end read as padding.
  always_comb begin
    right_column[TOP]    = (top_written_next & ~end_step) ? group_pixel[group_next] : 8'd0;
    right_column[CENTRE] = (centre_written_next & ~end_step) ? group_pixel[~group_next] : 8'd0;
    right_column[BOTTOM] = end_step ? 8'd0 : pixel_value;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int row = 0; row < 3; row++) begin
        left_column[row]   <= pixel_first ? 8'd0 : middle_column[row];
        middle_column[row] <= right_column[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else if (emit) begin
      window_valid <= 1'b1;
    end else if (window_ready) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      window_pixels <= {right_column[BOTTOM], middle_column[BOTTOM], left_column[BOTTOM],
                        right_column[CENTRE], middle_column[CENTRE], left_column[CENTRE],
                        right_column[TOP],    middle_column[TOP],    left_column[TOP]};
      window_column <= last_column;
      window_line   <= centre_number;
      window_scored <= centre_written;
      window_last   <= end_step;
      window_flush  <= ~bottom_written;
    end
  end

  // A write request always comes with a window or an end step to make.
  assign row_buffer_busy = end_pending | window_valid | read_request | read_pending | write_pending;

endmodule
