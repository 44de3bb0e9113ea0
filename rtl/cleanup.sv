// ============================================================================
// cleanup.sv   Threshold, k-of-9 filter, runs and run queue
// ============================================================================

module cleanup (
  input  logic         clk,
  input  logic         rst,

  input  logic [12:0]  cfg_threshold,
  input  logic [3:0]   cfg_k,

  input  logic         score_valid,
  input  logic [12:0]  score_value,
  input  logic [12:0]  score_column,
  input  logic [15:0]  score_line,
  input  logic         score_scored,
  input  logic         score_last,
  input  logic         score_flush,
  output logic [5:0]   run_queue_free,

  output logic         run_valid,
  input  logic         run_ready,
  output logic [1:0]   run_kind,
  output logic [12:0]  run_first,
  output logic [12:0]  run_last,
  output logic [12:0]  run_peak,
  output logic [15:0]  run_line,

  output logic         line_scored_pulse,
  output logic         run_overflow_pulse,
  output logic         cleanup_busy
);

  localparam logic [1:0] KIND_RUN       = 2'd0;
  localparam logic [1:0] KIND_LINE_END  = 2'd1;
  localparam logic [1:0] KIND_FLUSH_END = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [12:0] first;
    logic [12:0] last;
    logic [12:0] peak;
    logic [15:0] line;
  } run_entry_t;

  logic        real_step;
  logic        tail_step;
  logic        step;
  logic        step_done;
  logic        raw_bit;
  logic        lone_flush;
  logic [2:0]  tail_count;
  logic [8:0]  mask_window;
  logic [8:0]  window_parity;
  logic [8:0]  window_same;
  logic        line_parity;
  logic [4:0]  delay_valid;
  logic [4:0]  delay_last;
  logic [12:0] delay_score  [5];
  logic [12:0] delay_column [5];
  logic [15:0] line_number [2];
  logic        line_flush  [2];

  logic [1:0]  pair_counts [4];
  logic [2:0]  quad_counts [2];
  logic [3:0]  window_count;
  logic        centre_valid;
  logic        centre_last;
  logic        centre_flush;
  logic [3:0]  centre_count;
  logic [12:0] centre_score;
  logic [12:0] centre_column;
  logic [15:0] centre_line;

  logic        cleaned;
  logic        run_open;
  logic [12:0] open_first;
  logic [12:0] open_last;
  logic [12:0] open_peak;
  logic [12:0] extended_first;
  logic [12:0] extended_peak;
  logic        close_extended;
  logic        close_stored;
  logic        run_closing;
  logic        run_kept;
  logic [8:0]  run_count;
  logic        line_end_pending;
  logic        flush_end_pending;
  logic [15:0] marker_line;
  logic        push_line_end;
  logic        push_flush_end;

  logic        push_valid;
  run_entry_t  push_entry;
  run_entry_t  queue [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        pop;

  // --------------------------------------------------------------------------
  // Threshold and mask window
  // --------------------------------------------------------------------------

  // After the last pixel of a line, tail steps shift in zeros until four
  // steps have passed, to reach the last four centres. The next line's
  // first scores may come before the tail is done, so each window bit keeps
  // the parity of its line, and the count takes only the bits of the
  // centre's line. The padding thereby comes from the line itself and costs
  // no cycle.
  assign real_step  = score_valid & score_scored;
  assign tail_step  = tail_count != 3'd0;
  assign step       = real_step | tail_step;
  assign raw_bit    = real_step & ($signed(score_value) > $signed(cfg_threshold));
  assign lone_flush = score_valid & ~score_scored & score_last & score_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_done   <= 1'b0;
      tail_count  <= 3'd0;
      mask_window <= 9'd0;
      delay_valid <= 5'd0;
      line_parity <= 1'b0;
    end else begin
      step_done <= step;
      if (real_step && score_last) begin
        tail_count <= 3'd4;
      end else if (tail_step) begin
        tail_count <= tail_count - 3'd1;
      end
      if (real_step && score_last) begin
        line_parity <= ~line_parity;
      end
      if (step) begin
        mask_window <= {mask_window[7:0], raw_bit};
        delay_valid <= {delay_valid[3:0], real_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      window_parity <= {window_parity[7:0], line_parity};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      delay_last      <= {delay_last[3:0], real_step & score_last};
      delay_score[0]  <= score_value;
      delay_column[0] <= score_column;
      for (int entry = 1; entry < 5; entry++) begin
        delay_score[entry]  <= delay_score[entry-1];
        delay_column[entry] <= delay_column[entry-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (real_step) begin
      line_number[line_parity] <= score_line;
      line_flush[line_parity]  <= score_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Nine-bit count
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      window_same[position] = mask_window[position] & (window_parity[position] == window_parity[4]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_counts[pair] = {1'b0, window_same[2*pair]} + {1'b0, window_same[2*pair+1]};
    end
    quad_counts[0] = {1'b0, pair_counts[0]} + {1'b0, pair_counts[1]};
    quad_counts[1] = {1'b0, pair_counts[2]} + {1'b0, pair_counts[3]};
    window_count   = {1'b0, quad_counts[0]} + {1'b0, quad_counts[1]} + {3'd0, window_same[8]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= step_done & delay_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    centre_last   <= delay_last[4];
    centre_count  <= window_count;
    centre_score  <= delay_score[4];
    centre_column <= delay_column[4];
    centre_line   <= line_number[window_parity[4]];
    centre_flush  <= line_flush[window_parity[4]];
  end

  // --------------------------------------------------------------------------
  // Run forming
  // --------------------------------------------------------------------------

  assign cleaned        = centre_count >= cfg_k;
  assign close_extended = centre_valid & cleaned & centre_last;
  assign close_stored   = centre_valid & ~cleaned & run_open;
  assign run_closing    = close_extended | close_stored;
  assign run_kept       = run_closing & ~run_count[8];
  assign extended_first = run_open ? open_first : centre_column;
  assign extended_peak  = (run_open && $signed(open_peak) > $signed(centre_score)) ? open_peak : centre_score;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_open  <= 1'b0;
      run_count <= 9'd0;
    end else begin
      if (centre_valid && cleaned) begin
        run_open <= ~centre_last;
      end else if (close_stored) begin
        run_open <= 1'b0;
      end
      if (centre_valid && centre_last) begin
        run_count <= 9'd0;
      end else if (run_kept) begin
        run_count <= run_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (centre_valid && cleaned) begin
      open_first <= extended_first;
      open_last  <= centre_column;
      open_peak  <= extended_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Line and flush ends
  // --------------------------------------------------------------------------

  // No run can close while an end marker waits, since the next line's first
  // run closes several pixels into that line.
  assign push_line_end  = line_end_pending;
  assign push_flush_end = ~line_end_pending & flush_end_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_end_pending  <= 1'b0;
      flush_end_pending <= 1'b0;
    end else begin
      if (centre_valid && centre_last) begin
        line_end_pending <= 1'b1;
      end else if (push_line_end) begin
        line_end_pending <= 1'b0;
      end
      if ((centre_valid && centre_last && centre_flush) || lone_flush) begin
        flush_end_pending <= 1'b1;
      end else if (push_flush_end) begin
        flush_end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (centre_valid && centre_last) begin
      marker_line <= centre_line;
    end else if (lone_flush) begin
      marker_line <= score_line;
    end
  end

  // --------------------------------------------------------------------------
  // Push and event pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid         <= 1'b0;
      line_scored_pulse  <= 1'b0;
      run_overflow_pulse <= 1'b0;
    end else begin
      push_valid         <= run_kept | push_line_end | push_flush_end;
      line_scored_pulse  <= push_line_end;
      run_overflow_pulse <= run_closing & run_count[8];
    end
  end

  always_ff @(posedge clk) begin
    if (run_kept) begin
      push_entry.kind <= KIND_RUN;
    end else if (push_line_end) begin
      push_entry.kind <= KIND_LINE_END;
    end else begin
      push_entry.kind <= KIND_FLUSH_END;
    end
    push_entry.first <= close_extended ? extended_first : open_first;
    push_entry.last  <= close_extended ? centre_column : open_last;
    push_entry.peak  <= close_extended ? extended_peak : open_peak;
    push_entry.line  <= run_closing ? centre_line : marker_line;
  end

  // --------------------------------------------------------------------------
  // Run queue
  // --------------------------------------------------------------------------

  assign pop       = run_valid & run_ready;
  assign run_valid = run_queue_free != 6'd32;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= 5'd0;
      read_pointer   <= 5'd0;
      run_queue_free <= 6'd32;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      run_queue_free <= run_queue_free - {5'd0, push_valid} + {5'd0, pop};
    end
  end

  assign {run_kind, run_first, run_last, run_peak, run_line} = queue[read_pointer];

  // A tail step always follows a step, and the line pulse comes with a push.
  assign cleanup_busy = step_done
                      | centre_valid
                      | line_end_pending
                      | flush_end_pending
                      | push_valid
                      | run_valid
                      | run_overflow_pulse;

endmodule
