// ============================================================================
// blob_merger.sv   Run labelling, blob records and descriptor emission
// ============================================================================

module blob_merger (
  input  logic         clk,
  input  logic         rst,

  input  logic [15:0]  cfg_height_limit,
  input  logic         restart_toggle,

  input  logic         run_valid,
  output logic         run_ready,
  input  logic [1:0]   run_kind,
  input  logic [12:0]  run_first,
  input  logic [12:0]  run_last,
  input  logic [12:0]  run_peak,
  input  logic [15:0]  run_line,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         desc_last,

  output logic         blob_busy,
  output logic         blob_restart_taken,
  output logic         flush_done_toggle,
  output logic         labels_exhausted_pulse,
  output logic         split_pulse,
  output logic         blobs_discarded_pulse,
  output logic [8:0]   blobs_discarded_count
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  typedef enum logic [4:0] {
    IDLE,
    RUN_SETUP,
    SCAN,
    SCAN_NEXT,
    HEAD_READ,
    HEAD_WAIT,
    LOOKUP_START,
    LOOKUP_ISSUE,
    LOOKUP_RESOLVE,
    RECORD_WAIT,
    ROOT_FOUND,
    UNION_MERGE,
    UNION_DONE,
    RUN_MERGE,
    RUN_DONE,
    STORE,
    PASS_START,
    SPLIT_CHECK,
    EMIT,
    PASS_NEXT,
    FINISH,
    FREE
  } state_t;

  typedef enum logic [1:0] {
    MERGE,
    CLOSE,
    REWRITE
  } phase_t;

  state_t state;
  phase_t phase;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic         flush_pass;
  logic [8:0]   index;
  logic [8:0]   previous_count;
  logic [8:0]   current_count;
  logic         previous_select;
  logic         head_valid;
  logic         touched;
  logic         descriptor_held;
  logic         restart_request;
  logic [8:0]   open_count;

  logic [12:0]  current_first;
  logic [12:0]  current_last;
  logic [12:0]  current_peak;
  logic [15:0]  current_line;
  logic [15:0]  height_limit;
  logic [13:0]  current_area;
  logic [12:0]  reach_left;
  logic [13:0]  reach_right;

  logic [12:0]  head_first;
  logic [12:0]  head_last;
  logic [7:0]   head_label;
  logic         head_beyond;

  logic [7:0]   lookup_label;
  logic [7:0]   root_label;
  logic [100:0] record;
  logic [100:0] accumulated;
  logic [15:0]  height;

  logic [255:0] used;
  logic [255:0] seen;
  logic [255:0] non_root;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  logic [33:0]  runs_0_read_data;
  logic [33:0]  runs_1_read_data;
  logic [31:0]  parent_read_data;
  logic [127:0] blob_read_data;

  logic         previous_enable;
  logic         current_read;
  logic         current_write;
  logic         current_enable;
  logic [7:0]   current_address;
  logic [33:0]  current_write_data;
  logic [33:0]  head_read_data;

  logic [7:0]   parent_label;
  logic         parent_match;
  logic         parent_read;
  logic         searching;
  logic         blob_lookup_read;
  logic         blob_write;

  // --------------------------------------------------------------------------
  // Write buffer, label encoder and record merge
  // --------------------------------------------------------------------------

  logic         buffer_push;
  logic         buffer_drain;
  logic [7:0]   drain_label;
  logic [7:0]   drain_parent;
  logic         buffer_not_empty;
  logic         buffer_full;
  logic         buffer_hit;
  logic [7:0]   hit_parent;

  logic         free_valid;
  logic [7:0]   free_label;

  logic [100:0] run_record;
  logic [100:0] merge_operand;
  logic [100:0] merged_record;

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  logic         restart_pending;
  logic         restart_now;
  logic         head_left;
  logic         head_touching;
  logic         closable;
  logic         record_empty;
  logic         store_now;
  logic         allocate_now;
  logic         exhausted_now;
  logic         union_now;
  logic         close_now;
  logic         split_now;
  logic         free_now;
  logic [127:0] descriptor;

  assign restart_pending = restart_request != blob_restart_taken;
  assign restart_now     = (state == IDLE) && restart_pending;

  assign head_left     = head_last < reach_left;
  assign head_touching = {1'b0, head_first} <= reach_right;

  assign closable     = used[lookup_label] && !seen[lookup_label];
  assign record_empty = record[87:64] == 24'd0;

  assign store_now     = (state == STORE) && (touched || free_valid);
  assign allocate_now  = store_now && !touched;
  assign exhausted_now = (state == STORE) && !touched && !free_valid;

  assign union_now = (state == ROOT_FOUND) && (phase == MERGE) && touched
                     && (lookup_label != root_label);
  assign close_now = (state == ROOT_FOUND) && (phase == CLOSE) && closable;

  assign split_now = (state == SPLIT_CHECK) && (height_limit != 16'd0)
                     && !record_empty && (height >= height_limit);

  assign free_now = (state == FREE) && !buffer_not_empty;

  assign descriptor = {22'd0, flush_pass, phase == REWRITE, 3'b000, record};

  assign run_ready = (state == IDLE) && !restart_pending;
  assign blob_busy = (state != IDLE) || labels_exhausted_pulse || blobs_discarded_pulse;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      phase           <= MERGE;
      flush_pass      <= 1'b0;
      index           <= '0;
      previous_count  <= '0;
      current_count   <= '0;
      previous_select <= 1'b0;
      head_valid      <= 1'b0;
      touched         <= 1'b0;
      descriptor_held <= 1'b0;
      desc_valid      <= 1'b0;
    end else begin
      case (state)

        // entry intake and restart
        IDLE: begin
          if (restart_pending) begin
            index          <= '0;
            previous_count <= '0;
            current_count  <= '0;
            head_valid     <= 1'b0;
          end else if (run_valid) begin
            if (run_kind == 2'd0) begin
              state <= RUN_SETUP;
            end else begin
              phase      <= CLOSE;
              flush_pass <= run_kind[1];
              index      <= '0;
              state      <= PASS_START;
            end
          end
        end

        // run against the previous line
        RUN_SETUP: begin
          touched <= 1'b0;
          state   <= SCAN;
        end

        SCAN: begin
          if (!head_valid) begin
            if (index < previous_count) begin
              state <= HEAD_READ;
            end else begin
              state <= RUN_MERGE;
            end
          end else if (head_left) begin
            head_valid <= 1'b0;
            index      <= index + 9'd1;
          end else if (head_touching) begin
            state <= LOOKUP_ISSUE;
          end else begin
            state <= RUN_MERGE;
          end
        end

        SCAN_NEXT: begin
          if (head_beyond) begin
            state <= RUN_MERGE;
          end else begin
            head_valid <= 1'b0;
            index      <= index + 9'd1;
            state      <= SCAN;
          end
        end

        // stored run read
        HEAD_READ: begin
          state <= HEAD_WAIT;
        end

        HEAD_WAIT: begin
          head_valid <= 1'b1;
          if (phase == MERGE) begin
            state <= SCAN;
          end else begin
            state <= LOOKUP_START;
          end
        end

        // root lookup
        LOOKUP_START: begin
          state <= LOOKUP_ISSUE;
        end

        LOOKUP_ISSUE: begin
          if (!buffer_hit) begin
            state <= LOOKUP_RESOLVE;
          end
        end

        LOOKUP_RESOLVE: begin
          if (parent_match) begin
            state <= RECORD_WAIT;
          end else begin
            state <= LOOKUP_ISSUE;
          end
        end

        RECORD_WAIT: begin
          state <= ROOT_FOUND;
        end

        ROOT_FOUND: begin
          case (phase)
            MERGE: begin
              if (!touched) begin
                touched <= 1'b1;
                state   <= SCAN_NEXT;
              end else if (lookup_label == root_label) begin
                state <= SCAN_NEXT;
              end else begin
                state <= UNION_MERGE;
              end
            end
            CLOSE: begin
              if (closable && !record_empty) begin
                state <= EMIT;
              end else begin
                state <= PASS_NEXT;
              end
            end
            default: begin
              state <= SPLIT_CHECK;
            end
          endcase
        end

        // record merges
        UNION_MERGE: begin
          state <= UNION_DONE;
        end

        UNION_DONE: begin
          state <= SCAN_NEXT;
        end

        RUN_MERGE: begin
          state <= RUN_DONE;
        end

        RUN_DONE: begin
          state <= STORE;
        end

        STORE: begin
          if (store_now) begin
            current_count <= current_count + 9'd1;
          end
          state <= IDLE;
        end

        // line end passes
        PASS_START: begin
          if (phase == CLOSE) begin
            if (index < previous_count) begin
              state <= HEAD_READ;
            end else if (flush_pass) begin
              state <= FINISH;
            end else begin
              phase <= REWRITE;
              index <= '0;
            end
          end else begin
            if (index < current_count) begin
              state <= HEAD_READ;
            end else begin
              state <= FINISH;
            end
          end
        end

        SPLIT_CHECK: begin
          if (split_now) begin
            state <= EMIT;
          end else begin
            state <= PASS_NEXT;
          end
        end

        // The newest descriptor waits in the output register until the next
        // one or the end of the passes tells whether it ends the packet.
        EMIT: begin
          if (!descriptor_held) begin
            descriptor_held <= 1'b1;
            state           <= PASS_NEXT;
          end else if (!desc_valid) begin
            desc_valid <= 1'b1;
          end else if (desc_ready) begin
            desc_valid <= 1'b0;
            state      <= PASS_NEXT;
          end
        end

        PASS_NEXT: begin
          index <= index + 9'd1;
          state <= PASS_START;
        end

        FINISH: begin
          if (!descriptor_held) begin
            state <= FREE;
          end else if (!desc_valid) begin
            desc_valid <= 1'b1;
          end else if (desc_ready) begin
            desc_valid      <= 1'b0;
            descriptor_held <= 1'b0;
            state           <= FREE;
          end
        end

        // A flush end finds the current buffer empty, so the swap empties
        // both stored lines.
        FREE: begin
          if (free_now) begin
            phase           <= MERGE;
            index           <= '0;
            head_valid      <= 1'b0;
            previous_select <= !previous_select;
            previous_count  <= current_count;
            current_count   <= '0;
            state           <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  // entry
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      current_first <= run_first;
      current_last  <= run_last;
      current_peak  <= run_peak;
      current_line  <= run_line;
      height_limit  <= cfg_height_limit;
    end
  end

  // reach of the run
  always_ff @(posedge clk) begin
    if (state == RUN_SETUP) begin
      reach_left   <= (current_first == 13'd0) ? 13'd0 : current_first - 13'd1;
      reach_right  <= {1'b0, current_last} + 14'd1;
      current_area <= {1'b0, current_last} - {1'b0, current_first} + 14'd1;
    end
  end

  // stored run
  assign head_read_data = (previous_select ^ (phase == REWRITE)) ? runs_1_read_data
                                                                 : runs_0_read_data;

  always_ff @(posedge clk) begin
    if (state == HEAD_WAIT) begin
      head_first <= head_read_data[12:0];
      head_last  <= head_read_data[25:13];
      head_label <= head_read_data[33:26];
    end
    if (state == SCAN) begin
      head_beyond <= head_last > current_last;
    end
  end

  // lookup label
  always_ff @(posedge clk) begin
    case (state)
      SCAN, LOOKUP_START: begin
        lookup_label <= head_label;
      end
      LOOKUP_ISSUE: begin
        if (buffer_hit) begin
          lookup_label <= hit_parent;
        end
      end
      LOOKUP_RESOLVE: begin
        if (!parent_match) begin
          lookup_label <= parent_label;
        end
      end
      default: begin
      end
    endcase
  end

  // record read
  always_ff @(posedge clk) begin
    if (state == RECORD_WAIT) begin
      record <= blob_read_data[100:0];
    end
  end

  // root and accumulated record
  always_ff @(posedge clk) begin
    if (state == RUN_SETUP) begin
      accumulated[87:64] <= 24'd0;
    end
    if (state == ROOT_FOUND && phase == MERGE && !touched) begin
      root_label  <= lookup_label;
      accumulated <= record;
    end
    if (state == UNION_DONE || state == RUN_DONE) begin
      accumulated <= merged_record;
    end
    // The encoder lags the bitmap by two cycles. The bitmap does not change
    // from the run's acceptance, three or more cycles back, so the label
    // here is current.
    if (state == RUN_DONE && !touched) begin
      root_label <= free_label;
    end
  end

  // height of the record at the line end
  always_ff @(posedge clk) begin
    if (state == ROOT_FOUND) begin
      height <= current_line - record[47:32] + 16'd1;
    end
  end

  // output descriptor
  always_ff @(posedge clk) begin
    if (state == EMIT && (!descriptor_held || (desc_valid && desc_ready))) begin
      desc_data <= descriptor;
    end
    if ((state == EMIT || state == FINISH) && descriptor_held && !desc_valid) begin
      desc_last <= state == FINISH;
    end
  end

  // ==========================================================================
  // Label state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      used     <= '0;
      seen     <= '0;
      non_root <= '0;
    end else if (free_now) begin
      used     <= used & ~non_root;
      seen     <= '0;
      non_root <= '0;
    end else begin
      if (allocate_now) begin
        used[root_label] <= 1'b1;
      end
      if (close_now) begin
        used[lookup_label] <= 1'b0;
      end
      if (store_now) begin
        seen[root_label] <= 1'b1;
      end
      if (union_now) begin
        non_root[lookup_label] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      open_count <= '0;
    end else if (allocate_now) begin
      open_count <= open_count + 9'd1;
    end else if (union_now || close_now) begin
      open_count <= open_count - 9'd1;
    end
  end

  free_label_encoder u_free_label_encoder (
    .clk        (clk),
    .used       (used),
    .free_valid (free_valid),
    .free_label (free_label)
  );

  // ==========================================================================
  // Events and toggles
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_request        <= 1'b0;
      blob_restart_taken     <= 1'b0;
      flush_done_toggle      <= 1'b0;
      labels_exhausted_pulse <= 1'b0;
      split_pulse            <= 1'b0;
      blobs_discarded_pulse  <= 1'b0;
      blobs_discarded_count  <= '0;
    end else begin
      restart_request        <= restart_toggle;
      labels_exhausted_pulse <= exhausted_now;
      split_pulse            <= split_now;
      blobs_discarded_pulse  <= restart_now;
      if (restart_now) begin
        blob_restart_taken    <= restart_request;
        blobs_discarded_count <= open_count;
      end
      if (free_now && flush_pass) begin
        flush_done_toggle <= !flush_done_toggle;
      end
    end
  end

  // ==========================================================================
  // Record merge
  // ==========================================================================

  assign run_record = {current_peak, 10'd0, current_area, current_line, current_line,
                       3'b000, current_last, 3'b000, current_first};

  assign merge_operand = (state == RUN_MERGE || state == RUN_DONE) ? run_record : record;

  blob_record_merge u_record_merge (
    .clk           (clk),
    .line          (current_line),
    .record_a      (accumulated),
    .record_b      (merge_operand),
    .merged_record (merged_record)
  );

  // ==========================================================================
  // Parent table and write buffer
  // ==========================================================================

  // The unions of a run stay in the buffer until its search of the previous
  // line is over, and drain earlier only when the buffer is full. A table
  // read happens only in LOOKUP_ISSUE, so a drain never meets one. A push
  // is never followed by LOOKUP_ISSUE, so a buffer filled by one push
  // drains before the next, and a push always finds room.
  assign searching    = (phase == MERGE) && (state != IDLE) && (state != RUN_SETUP)
                        && (state != RUN_MERGE) && (state != RUN_DONE) && (state != STORE);
  assign parent_read  = (state == LOOKUP_ISSUE) && !buffer_hit;
  assign buffer_drain = (state != LOOKUP_ISSUE) && buffer_not_empty && (!searching || buffer_full);
  assign buffer_push  = union_now || allocate_now;

  parent_write_buffer u_write_buffer (
    .clk          (clk),
    .rst          (rst),
    .clear        (restart_now),
    .push         (buffer_push),
    .push_label   (union_now ? lookup_label : root_label),
    .push_parent  (root_label),
    .drain        (buffer_drain),
    .drain_label  (drain_label),
    .drain_parent (drain_parent),
    .not_empty    (buffer_not_empty),
    .full         (buffer_full),
    .lookup_label (lookup_label),
    .hit          (buffer_hit),
    .hit_parent   (hit_parent)
  );

  sram_256x32 u_parent (
    .clk        (clk),
    .enable     (parent_read || buffer_drain),
    .write      (buffer_drain),
    .address    ((state == LOOKUP_ISSUE) ? lookup_label : drain_label),
    .write_data ({24'd0, drain_parent}),
    .read_data  (parent_read_data)
  );

  // A lookup step reads the table in LOOKUP_ISSUE and resolves in
  // LOOKUP_RESOLVE, because the table address comes from lookup_label. The
  // read label is compared with lookup_label, and the compare alone enables
  // the blob-table read at that label, so the path from the parent table to
  // the blob table is the read, an 8-bit compare and the enable select.
  assign parent_label = parent_read_data[7:0];
  assign parent_match = parent_label == lookup_label;

  // ==========================================================================
  // Blob table
  // ==========================================================================

  assign blob_lookup_read = (state == LOOKUP_RESOLVE) && parent_match;
  assign blob_write       = store_now || split_now;

  sram_256x128 u_blobs (
    .clk        (clk),
    .enable     (blob_lookup_read || blob_write),
    .write      (blob_write),
    .address    ((state == STORE) ? root_label : lookup_label),
    .write_data ((state == STORE) ? {27'd0, accumulated} : 128'd0),
    .read_data  (blob_read_data)
  );

  // ==========================================================================
  // Run buffers
  // ==========================================================================

  // previous_select low: u_runs_0 holds the previous line
  assign previous_enable    = (state == HEAD_READ) && (phase != REWRITE);
  assign current_read       = (state == HEAD_READ) && (phase == REWRITE);
  assign current_write      = store_now || ((state == ROOT_FOUND) && (phase == REWRITE));
  assign current_enable     = current_read || current_write;
  assign current_address    = (state == STORE) ? current_count[7:0] : index[7:0];
  assign current_write_data = (state == STORE) ? {root_label, current_last, current_first}
                                               : {lookup_label, head_last, head_first};

  sram_256x34 u_runs_0 (
    .clk        (clk),
    .enable     (previous_select ? current_enable : previous_enable),
    .write      (previous_select && current_write),
    .address    (previous_select ? current_address : index[7:0]),
    .write_data (current_write_data),
    .read_data  (runs_0_read_data)
  );

  sram_256x34 u_runs_1 (
    .clk        (clk),
    .enable     (previous_select ? previous_enable : current_enable),
    .write      (!previous_select && current_write),
    .address    (previous_select ? index[7:0] : current_address),
    .write_data (current_write_data),
    .read_data  (runs_1_read_data)
  );

endmodule
