// ============================================================================
// stitcher.sv   Line alignment, crop and blend, pixel queue
// ============================================================================

module stitcher (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_enable,
  input  logic [7:0]       cfg_overlap_0,
  input  logic [7:0]       cfg_overlap_1,
  input  logic [7:0]       cfg_overlap_2,
  input  logic [12:0]      cfg_line_length,
  input  logic             restart_toggle,
  input  logic             flush_toggle,
  input  logic             fifo_rst,
  input  logic [3:0]       fifo_not_empty,
  output logic [3:0]       fifo_read_request,
  input  logic [3:0]       fifo_read_valid,
  input  logic [3:0][45:0] fifo_read_data,
  output logic             correct_enable,
  output logic [1:0]       correct_camera,
  output logic [10:0]      correct_index,
  output logic [7:0]       correct_raw,
  input  logic [7:0]       corrected_value,
  output logic             pixel_valid,
  input  logic             pixel_ready,
  output logic [7:0]       pixel_value,
  output logic             pixel_first,
  output logic             pixel_flush,
  output logic             front_busy,
  output logic             front_active,
  output logic             front_restart_taken,
  output logic             front_flush_taken,
  output logic             lines_discarded_pulse,
  output logic [3:0]       framing_error_pulse
);

  // Matches the pipeline depth of ffc from correct_* to corrected_value.
  localparam int CORRECTION_LATENCY = 5;

  // The queue covers the crop and blend at a seam. The stitcher steps
  // through the camera pixels one a cycle, cropped ones included, so a seam
  // of overlap O gives no stitched pixel for about O + 6 cycles, 260 at the
  // largest overlap of 254. That is 65 scored pixels at four cycles a pixel,
  // and the 71 entries that selection fills cover 284 cycles.
  localparam int          QUEUE_DEPTH = 72;
  localparam logic [6:0]  QUEUE_FULL  = 7'd72;
  localparam logic [6:0]  QUEUE_LIMIT = 7'd71;
  localparam logic [6:0]  QUEUE_LAST  = 7'd71;
  localparam logic [8:0]  LAST_INDEX  = 9'd511;
  localparam logic [11:0] CAMERA_END  = 12'd2048;

  typedef enum logic [1:0] {
    STATE_BOUNDARY,
    STATE_DISCARD,
    STATE_LINE,
    STATE_FILL
  } state_t;

  typedef enum logic [1:0] {
    KIND_PASS,
    KIND_HEAD,
    KIND_TAIL,
    KIND_FILL
  } kind_t;

  state_t       state;

  // head words
  logic [3:0]   head_valid;
  logic [3:0]   reading;
  logic [3:0]   head_first;
  logic [3:0]   head_last;
  logic [3:0]   head_error;
  logic [2:0]   head_tag [4];
  logic [3:0]   wanted;
  logic [3:0]   consume;
  logic [3:0]   free_slot;
  logic [3:0]   request_next;

  // line boundary
  logic         flush_pending;
  logic         restart_pending;
  logic         boundary_free;
  logic         start_flush;
  logic         take_restart;
  logic [3:0]   drop_head;
  logic         heads_ready;
  logic         compared;
  logic [2:0]   distance [4];
  logic [1:0]   lead;
  logic [2:0]   target_tag;
  logic [3:0]   mismatch;
  logic [3:0]   mismatch_compared;
  logic         start_line;
  logic         start_discard;

  // line discard
  logic [3:0]   discard_mask;
  logic [1:0]   discard_camera;
  logic         discard_line_end;

  // camera line
  logic [1:0]   camera;
  logic         word_valid;
  logic [31:0]  word_pixels;
  logic [8:0]   word_index;
  logic         word_last;
  logic [1:0]   word_lane;
  logic         credit_stall;
  logic         advance;
  logic         word_end;
  logic         camera_end;
  logic         line_last;
  logic         line_end;
  logic [1:0]   load_camera;
  logic         take_word;
  logic         load;
  logic         picked_valid;
  logic [10:0]  picked_index;
  logic [7:0]   picked_raw;
  logic [1:0]   picked_camera;
  logic         picked_last;
  logic [7:0]   head_start;
  logic [7:0]   head_end;
  logic [11:0]  tail_start;
  logic [11:0]  tail_end;
  kind_t        kind;
  logic         cropped;
  logic [2:0]   blend_lane;
  logic         producing;
  logic         switch_camera;
  logic [1:0]   next_camera;
  logic [6:0]   half_before;
  logic [6:0]   half_after;

  // pixel count and credit
  logic [12:0]  remaining;
  logic         line_filled;
  logic         first_pending;
  logic         fill_flush;
  logic         fill_issue;
  logic         issue_entry;
  logic [6:0]   reserved;
  logic         reserved_full;

  // correction delay line
  logic         issue_valid;
  kind_t        issue_kind;
  logic         issue_first;
  logic         issue_flush;
  logic         slot_valid [CORRECTION_LATENCY];
  kind_t        slot_kind  [CORRECTION_LATENCY];
  logic [2:0]   slot_lane  [CORRECTION_LATENCY];
  logic         slot_first [CORRECTION_LATENCY];
  logic         slot_flush [CORRECTION_LATENCY];
  logic         arrived_valid;
  kind_t        arrived_kind;
  logic [2:0]   arrived_lane;

  // blend
  logic [7:0]   tail_pixel [8];
  logic [7:0]   stored_tail;
  logic [11:0]  weighted_tail;
  logic         blend_valid;
  logic         blend_first;
  logic         blend_flush;
  logic [3:0]   tail_weight;
  logic [3:0]   camera_weight;
  logic [11:0]  term_tail;
  logic [11:0]  term_camera;
  logic [7:0]   blend_value;

  // pixel queue
  logic [7:0]   queue_entry [QUEUE_DEPTH];
  logic [6:0]   queue_write_pointer;
  logic [6:0]   queue_read_pointer;
  logic [6:0]   queue_level;
  logic         queue_read;
  logic         first_queued;
  logic [6:0]   first_pointer;
  logic         first_flush;

  // --------------------------------------------------------------------------
  // Head words
  // --------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_first[c] = fifo_read_data[c][40:32] == 9'd0;
      head_last[c]  = fifo_read_data[c][40:32] == LAST_INDEX;
      head_error[c] = fifo_read_data[c][44];
      head_tag[c]   = fifo_read_data[c][43:41];
    end
  end

  always_comb begin
    wanted = 4'b0000;
    case (state)
      STATE_BOUNDARY : wanted = 4'b1111;
      STATE_DISCARD  : wanted[discard_camera] = 1'b1;
      STATE_LINE     : wanted[load_camera] = 1'b1;
      default        : wanted = 4'b0000;
    endcase
  end

  always_comb begin
    consume = drop_head;
    if (state == STATE_DISCARD) begin
      consume[discard_camera] = head_valid[discard_camera];
    end
    if (load) begin
      consume[load_camera] = 1'b1;
    end
  end

  // head registers that are empty or emptied in this cycle
  always_comb begin
    free_slot = ~head_valid | drop_head;
    if (state == STATE_DISCARD) begin
      free_slot[discard_camera] = 1'b1;
    end
    if (take_word) begin
      free_slot[load_camera] = 1'b1;
    end
  end

  // One read at a time per FIFO, started only on a FIFO seen not empty, so
  // the request is low whenever this unit is idle and its clock may stop.
  assign request_next = wanted & fifo_not_empty & ~reading & free_slot;

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      fifo_read_request <= 4'b0000;
      reading           <= 4'b0000;
      head_valid        <= 4'b0000;
    end else begin
      fifo_read_request <= request_next;
      reading           <= (reading & ~fifo_read_valid) | request_next;
      head_valid        <= (head_valid & ~consume) | fifo_read_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Line boundary
  // --------------------------------------------------------------------------

  assign flush_pending   = flush_toggle != front_flush_taken;
  assign restart_pending = restart_toggle != front_restart_taken;

  assign start_flush   = state == STATE_BOUNDARY && flush_pending;
  assign take_restart  = state == STATE_BOUNDARY && !flush_pending && restart_pending && reserved == 7'd0;
  assign boundary_free = state == STATE_BOUNDARY && !flush_pending && !restart_pending;

  // drain while disabled or skip to a line start
  assign drop_head = boundary_free ? head_valid & ~(head_first & {4{cfg_enable}}) : 4'b0000;

  assign heads_ready = boundary_free && cfg_enable && (&(head_valid & head_first));

  // Tag comparison
  always_comb begin
    lead = 2'd0;
    for (int c = 0; c < 4; c++) begin
      distance[c] = head_tag[c] - head_tag[0];
      if (!distance[c][2] && distance[c][1:0] > lead) begin
        lead = distance[c][1:0];
      end
    end
    target_tag = head_tag[0] + {1'b0, lead};
    for (int c = 0; c < 4; c++) begin
      mismatch[c] = head_tag[c] != target_tag;
    end
  end

  // The comparison is registered and acted on one cycle later. The heads
  // cannot change in between, since none is dropped while all four are ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      compared <= 1'b0;
    end else begin
      compared <= heads_ready;
    end
  end

  always_ff @(posedge clk) begin
    mismatch_compared <= mismatch;
  end

  assign start_line    = heads_ready && compared && mismatch_compared == 4'b0000;
  assign start_discard = heads_ready && compared && mismatch_compared != 4'b0000;

  // --------------------------------------------------------------------------
  // Line discard
  // --------------------------------------------------------------------------

  always_comb begin
    discard_camera = 2'd3;
    for (int c = 2; c >= 0; c--) begin
      if (discard_mask[c]) begin
        discard_camera = 2'(c);
      end
    end
  end

  assign discard_line_end = state == STATE_DISCARD && head_valid[discard_camera] && head_last[discard_camera];

  always_ff @(posedge clk) begin
    if (start_discard) begin
      discard_mask <= mismatch_compared;
    end else if (discard_line_end) begin
      discard_mask[discard_camera] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel selection
  // --------------------------------------------------------------------------

  // Selection stops one entry short of a full reservation, since the pixel
  // in classification may still take the last one.
  assign credit_stall = reserved >= QUEUE_LIMIT;

  assign advance    = state == STATE_LINE && word_valid && !credit_stall;
  assign word_end   = advance && word_lane == 2'd3;
  assign camera_end = word_end && word_last;
  assign line_last  = word_last && camera == 2'd3;
  assign line_end   = word_end && line_last;

  assign take_word = state == STATE_LINE && (!word_valid || (word_end && !line_last));
  assign load      = take_word && head_valid[load_camera];

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_end) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_pixels <= fifo_read_data[load_camera][31:0];
      word_index  <= fifo_read_data[load_camera][40:32];
      word_last   <= head_last[load_camera];
      word_lane   <= 2'd0;
    end else if (advance) begin
      word_lane <= word_lane + 2'd1;
    end
  end

  // camera of the word register and camera of the next word
  always_ff @(posedge clk) begin
    if (start_line) begin
      camera      <= 2'd0;
      load_camera <= 2'd0;
    end else begin
      if (camera_end) begin
        camera <= camera + 2'd1;
      end
      if (load && head_last[load_camera]) begin
        load_camera <= load_camera + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fifo_rst) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      picked_index  <= {word_index, word_lane};
      picked_raw    <= word_pixels[8*word_lane +: 8];
      picked_camera <= camera;
      picked_last   <= camera_end;
    end
  end

  // --------------------------------------------------------------------------
  // Crop and blend classification
  // --------------------------------------------------------------------------

  // Thresholds of the next camera. Those of camera 0 are loaded in every
  // cycle at a line boundary, so the start of a line needs no load of its own.
  assign switch_camera = state == STATE_BOUNDARY || (picked_valid && picked_last);
  assign next_camera   = state == STATE_BOUNDARY ? 2'd0 : picked_camera + 2'd1;

  // half overlaps
  always_comb begin
    case (next_camera)
      2'd1    : half_before = cfg_overlap_0[7:1];
      2'd2    : half_before = cfg_overlap_1[7:1];
      default : half_before = cfg_overlap_2[7:1];
    endcase
    case (next_camera)
      2'd0    : half_after = cfg_overlap_0[7:1];
      2'd1    : half_after = cfg_overlap_1[7:1];
      default : half_after = cfg_overlap_2[7:1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (switch_camera) begin
      if (next_camera == 2'd0) begin
        head_start <= 8'd0;
        head_end   <= 8'd0;
      end else begin
        head_start <= 8'(half_before) - 8'd4;
        head_end   <= 8'(half_before) + 8'd4;
      end
      if (next_camera == 2'd3) begin
        tail_start <= CAMERA_END;
        tail_end   <= CAMERA_END;
      end else begin
        tail_start <= 12'd2044 - 12'(half_after);
        tail_end   <= 12'd2052 - 12'(half_after);
      end
    end
  end

  always_comb begin
    kind       = KIND_PASS;
    cropped    = 1'b0;
    blend_lane = picked_index[2:0] - tail_start[2:0];
    if (picked_index < 11'(head_start)) begin
      cropped = 1'b1;
    end else if (picked_index < 11'(head_end)) begin
      kind       = KIND_HEAD;
      blend_lane = picked_index[2:0] - head_start[2:0];
    end else if (12'(picked_index) < tail_start) begin
      kind = KIND_PASS;
    end else if (12'(picked_index) < tail_end) begin
      kind = KIND_TAIL;
    end else begin
      cropped = 1'b1;
    end
  end

  // Pixels past the line length are cropped as well.
  assign producing = picked_valid && !cropped && kind != KIND_TAIL && !line_filled;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_BOUNDARY;
    end else begin
      case (state)
        STATE_BOUNDARY : begin
          if (start_flush) begin
            state <= STATE_FILL;
          end else if (start_discard) begin
            state <= STATE_DISCARD;
          end else if (start_line) begin
            state <= STATE_LINE;
          end
        end
        STATE_DISCARD : begin
          if (fifo_rst || (discard_line_end && (discard_mask & ~(4'b0001 << discard_camera)) == 4'b0000)) begin
            state <= STATE_BOUNDARY;
          end
        end
        STATE_LINE : begin
          if (fifo_rst) begin
            state <= STATE_FILL;
          end else if (line_end) begin
            state <= STATE_BOUNDARY;
          end
        end
        default : begin
          if (line_filled) begin
            state <= STATE_BOUNDARY;
          end
        end
      endcase
    end
  end

  // A FIFO reset in mid-line ends the camera reading, and the line is
  // completed with zero entries.
  always_ff @(posedge clk) begin
    if (start_flush) begin
      fill_flush <= 1'b1;
    end else if (state == STATE_LINE && fifo_rst) begin
      fill_flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_flush_taken   <= 1'b0;
      front_restart_taken <= 1'b0;
    end else begin
      if (start_flush) begin
        front_flush_taken <= flush_toggle;
      end
      if (take_restart) begin
        front_restart_taken <= restart_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel count and queue credit
  // --------------------------------------------------------------------------

  assign reserved_full = reserved == QUEUE_FULL;
  assign fill_issue    = state == STATE_FILL && !line_filled && !reserved_full;
  assign issue_entry   = producing || fill_issue;

  // The line length is never 0, so a line is filled once its last entry
  // has been issued.
  always_ff @(posedge clk) begin
    if (start_line || start_flush) begin
      remaining     <= cfg_line_length;
      line_filled   <= 1'b0;
      first_pending <= 1'b1;
    end else if (issue_entry) begin
      remaining     <= remaining - 13'd1;
      line_filled   <= remaining == 13'd1;
      first_pending <= 1'b0;
    end
  end

  // Entries in the pipeline and the queue, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 7'd0;
    end else if (issue_entry && !queue_read) begin
      reserved <= reserved + 7'd1;
    end else if (queue_read && !issue_entry) begin
      reserved <= reserved - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  assign correct_enable = producing || (picked_valid && kind == KIND_TAIL);
  assign correct_camera = picked_camera;
  assign correct_index  = picked_index;
  assign correct_raw    = picked_raw;

  assign issue_valid = correct_enable || fill_issue;
  assign issue_kind  = fill_issue ? KIND_FILL : kind;
  assign issue_first = issue_entry && first_pending;
  assign issue_flush = fill_issue && fill_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
    end else begin
      slot_valid[0] <= issue_valid;
    end
    slot_kind[0]  <= issue_kind;
    slot_lane[0]  <= blend_lane;
    slot_first[0] <= issue_first;
    slot_flush[0] <= issue_flush;
    for (int s = 1; s < CORRECTION_LATENCY; s++) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else begin
        slot_valid[s] <= slot_valid[s-1];
      end
      slot_kind[s]  <= slot_kind[s-1];
      slot_lane[s]  <= slot_lane[s-1];
      slot_first[s] <= slot_first[s-1];
      slot_flush[s] <= slot_flush[s-1];
    end
  end

  // entry that meets its corrected pixel
  assign arrived_valid = slot_valid[CORRECTION_LATENCY-1];
  assign arrived_kind  = slot_kind[CORRECTION_LATENCY-1];
  assign arrived_lane  = slot_lane[CORRECTION_LATENCY-1];

  // --------------------------------------------------------------------------
  // Blend
  // --------------------------------------------------------------------------

  // The tail pixel is read and weighted in the two cycles before its head
  // pixel arrives, which is safe since a head pixel comes at least eight
  // cycles after the tail pixel of its lane.
  always_ff @(posedge clk) begin
    stored_tail   <= tail_pixel[slot_lane[CORRECTION_LATENCY-3]];
    tail_weight   <= 4'd15 - {slot_lane[CORRECTION_LATENCY-3], 1'b0};
    weighted_tail <= stored_tail * tail_weight;
    camera_weight <= {slot_lane[CORRECTION_LATENCY-2], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (arrived_valid && arrived_kind == KIND_TAIL) begin
      tail_pixel[arrived_lane] <= corrected_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= arrived_valid && arrived_kind != KIND_TAIL;
    end
  end

  always_ff @(posedge clk) begin
    blend_first <= slot_first[CORRECTION_LATENCY-1];
    blend_flush <= slot_flush[CORRECTION_LATENCY-1];
    case (arrived_kind)
      KIND_PASS : begin
        term_tail   <= 12'd0;
        term_camera <= {corrected_value, 4'd0};
      end
      KIND_HEAD : begin
        term_tail   <= weighted_tail;
        term_camera <= corrected_value * camera_weight;
      end
      default : begin
        term_tail   <= 12'd0;
        term_camera <= 12'd0;
      end
    endcase
  end

  // A blend weighs the two pixels by 16 in all, so the sum fits 12 bits.
  assign blend_value = 8'((term_tail + term_camera + 12'd8) >> 4);

  // --------------------------------------------------------------------------
  // Pixel queue
  // --------------------------------------------------------------------------

  // A line is far longer than the queue, so it holds at most one line start,
  // whose place and flush flag are kept apart from the pixel values. The
  // pointers wrap at the depth, and the level tells a full queue from an
  // empty one.
  always_ff @(posedge clk) begin
    if (blend_valid) begin
      queue_entry[queue_write_pointer] <= blend_value;
    end
  end

  assign pixel_valid = queue_level != 7'd0;
  assign queue_read  = pixel_valid && pixel_ready;

  assign pixel_value = queue_entry[queue_read_pointer];
  assign pixel_first = first_queued && first_pointer == queue_read_pointer;
  assign pixel_flush = pixel_first && first_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 7'd0;
      queue_read_pointer  <= 7'd0;
      queue_level         <= 7'd0;
    end else begin
      if (blend_valid) begin
        queue_write_pointer <= queue_write_pointer == QUEUE_LAST ? 7'd0 : queue_write_pointer + 7'd1;
      end
      if (queue_read) begin
        queue_read_pointer <= queue_read_pointer == QUEUE_LAST ? 7'd0 : queue_read_pointer + 7'd1;
      end
      if (blend_valid && !queue_read) begin
        queue_level <= queue_level + 7'd1;
      end else if (queue_read && !blend_valid) begin
        queue_level <= queue_level - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_queued <= 1'b0;
    end else if (blend_valid && blend_first) begin
      first_queued <= 1'b1;
    end else if (queue_read && pixel_first) begin
      first_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_valid && blend_first) begin
      first_pointer <= queue_write_pointer;
      first_flush   <= blend_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Status and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_discarded_pulse <= 1'b0;
      framing_error_pulse   <= 4'b0000;
    end else begin
      lines_discarded_pulse <= discard_line_end;
      framing_error_pulse   <= consume & head_last & head_error;
    end
  end

  // A FIFO read and an event pulse each end by the second edge after a cycle
  // in which front_busy or a FIFO flag was high. The gate closes only after
  // an idle cycle has been counted, which is later, so they need no term.
  assign front_busy = state != STATE_BOUNDARY
                   || head_valid != 4'b0000
                   || reserved != 7'd0;

  assign front_active = state != STATE_BOUNDARY || reserved != 7'd0;

endmodule
