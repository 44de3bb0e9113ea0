// ============================================================================
// cam_rx.sv   Camera port register, line framing and line tag
// ============================================================================

module cam_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,
  input  logic [31:0] cam_data,
  input  logic        cam_valid,
  input  logic        cam_sol,
  input  logic        cam_eol,
  output logic        cam_ready,
  input  logic [5:0]  write_free,
  output logic        write_enable,
  output logic [45:0] write_word
);

  localparam logic [8:0] LAST_INDEX = 9'd511;
  localparam logic [5:0] READY_ROOM = 6'd3;

  logic        port_valid;
  logic [31:0] port_data;
  logic        port_sol;
  logic        port_eol;

  logic        in_line;
  logic        padding;
  logic [8:0]  line_index;
  logic [2:0]  line_tag;

  logic        room;
  logic        last_word;
  logic        pad_write;
  logic        start_write;
  logic        beat_write;
  logic        port_taken;
  logic        padding_next;
  logic        sol_arriving;
  logic        ready_next;
  logic [2:0]  word_tag;
  logic [31:0] word_pixels;
  logic        word_error;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The register loads only while ready is high, so a beat that waits for
  // padding to end is never overwritten.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (cam_ready) begin
      port_valid <= cam_valid;
    end else if (port_taken) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cam_ready) begin
      port_data <= cam_data;
      port_sol  <= cam_sol;
      port_eol  <= cam_eol;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // A free word in the next cycle, counting the word written in this one.
  // Reads only add room, so the registered flag errs on the safe side.
  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      room <= 1'b0;
    end else begin
      room <= write_free > 6'(write_enable);
    end
  end

  assign last_word = line_index == LAST_INDEX;

  // zero words after an early eol or before a sol inside a line
  assign pad_write = (padding || (port_valid && port_sol && in_line)) && room;

  assign start_write = port_valid && port_sol && !in_line && room;
  assign beat_write  = !padding && port_valid && !port_sol && in_line && room;

  // While the FIFO is in reset every beat is dropped, but a sol still counts
  // towards the line tag.
  assign port_taken = port_valid && (fifo_rst || start_write || beat_write || (!port_sol && !in_line));

  assign write_enable = pad_write || start_write || beat_write;

  assign padding_next = write_enable ? !last_word && (pad_write || port_eol) : padding;

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      in_line    <= 1'b0;
      padding    <= 1'b0;
      line_index <= 9'd0;
    end else if (write_enable) begin
      in_line    <= !last_word;
      padding    <= padding_next;
      line_index <= last_word ? 9'd0 : line_index + 9'd1;
    end
  end

  // Line tag
  always_ff @(posedge clk) begin
    if (rst) begin
      line_tag <= 3'd0;
    end else if (port_taken && port_sol) begin
      line_tag <= line_tag + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO word
  // --------------------------------------------------------------------------

  assign word_tag    = start_write ? line_tag + 3'd1 : line_tag;
  assign word_pixels = pad_write ? 32'd0 : port_data;
  assign word_error  = last_word && (pad_write || !port_eol);

  assign write_word = {1'b0, word_error, word_tag, line_index, word_pixels};

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A sol beat may have to wait for padding, so ready drops for one cycle
  // after every sol transfer until the framing has seen that beat.
  assign sol_arriving = cam_valid && cam_ready && cam_sol;

  // Three free words cover the beat in the port register and the two beats
  // that can still arrive before the camera sees ready low.
  assign ready_next = !fifo_rst
                   && !padding_next
                   && !(port_valid && !port_taken)
                   && !sol_arriving
                   && write_free >= READY_ROOM;

  always_ff @(posedge clk) begin
    if (rst) begin
      cam_ready <= 1'b0;
    end else begin
      cam_ready <= ready_next;
    end
  end

endmodule
