// ============================================================================
// desc_out.sv   Descriptor FIFO into fab_clk and stream port register
// ============================================================================

module desc_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         desc_last,

  output logic         fab_discards_pulse,
  output logic [3:0]   fab_discards_count,

  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         fab_port_rst,
  input  logic         fab_core_rst,

  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  output logic         desc_tlast,
  input  logic         desc_tready
);

  function automatic logic [3:0] gray_from_binary(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary_from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [128:0] entries [8];
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_gray;
  logic [3:0]   write_pointer_gray_synced;
  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_gray;
  logic [3:0]   read_pointer_gray_synced;

  // ==========================================================================
  // Write side (core_clk)
  // ==========================================================================

  logic       write_now;
  logic [3:0] core_level;
  logic [3:0] next_level;
  logic [7:0] rst_history;

  assign write_now  = desc_valid && desc_ready;
  assign core_level = write_pointer - binary_from_gray(read_pointer_gray_synced);
  assign next_level = core_level + {3'd0, write_now};

  // Each entry has its own clock gate, opened only by a write to it. The
  // 1,032 storage flops otherwise take a third of the idle power. The write
  // enable stays on the flops too, so a gate held open changes nothing.
  logic [7:0] entry_write;
  logic [7:0] entry_clk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_write[entry] = write_now && (write_pointer[2:0] == entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [128:0] entry_value;

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        entry_value <= {desc_last, desc_data};
      end
    end

    assign entries[entry] = entry_value;
  end

  // The ready is registered, so it is computed from the level after this
  // cycle's write. A stale read pointer only makes it cautious.
  //
  // A reset keeps the write pointer for its first eight cycles, so that the
  // discards are counted from it, and clears it after. The registered ready
  // is still high in the first cycle of a reset, so a descriptor written
  // then is discarded and counted too.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
      if (write_now) begin
        write_pointer      <= write_pointer + 4'd1;
        write_pointer_gray <= gray_from_binary(write_pointer + 4'd1);
      end else if (rst_history[7]) begin
        write_pointer      <= '0;
        write_pointer_gray <= '0;
      end
    end else begin
      if (write_now) begin
        write_pointer      <= write_pointer + 4'd1;
        write_pointer_gray <= gray_from_binary(write_pointer + 4'd1);
      end
      desc_ready <= next_level < 4'd8;
    end
  end

  // The discards are counted once the fab side has stopped and its last
  // read pointer has crossed, from the write pointer that the reset keeps.
  // Both sides of the crossing reset assert within two edges of their clock
  // after the same port edge, the core side 1 to 2 ns after it and the fab
  // side 1.25 to 2.5 ns after it. The last pop is at that fab edge, and its
  // read pointer is through the two synchronizer flops three core edges
  // later, at most 5.5 ns after the port edge. The count is taken eight
  // core edges into the reset, at least 9 ns after the port edge, and the
  // fab side keeps its read pointer for sixteen fab edges, 20 ns, so the
  // count sees neither an earlier read pointer nor the cleared one. A
  // descriptor taken at the port before the reset therefore is not
  // counted, and one left in the FIFO is (specification, section 8). These
  // flops have no reset, since they report what a reset discards.
  always_ff @(posedge clk) begin
    rst_history        <= {rst_history[6:0], rst};
    fab_discards_pulse <= rst_history[6] && !rst_history[7];
    fab_discards_count <= core_level;
  end

  synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_synced)
  );

  // ==========================================================================
  // Read side (fab_clk)
  // ==========================================================================

  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (fab_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_synced)
  );

  logic         entry_available;
  logic [3:0]   fab_level;
  logic         core_reset_delayed;
  logic [15:0]  fab_reset_history;
  logic         discard_now;
  logic         packet_open;
  logic         abort_pending;
  logic         abort_ready;
  logic [7:0]   abort_count;
  logic [8:0]   abort_sum;
  logic [128:0] head_entry;
  logic [128:0] next_beat;
  logic         beat_available;
  logic         load;
  logic         pop;

  assign entry_available = (read_pointer_gray != write_pointer_gray_synced) && !fab_rst;
  assign head_entry      = entries[read_pointer[2:0]];
  assign fab_level       = binary_from_gray(write_pointer_gray_synced) - read_pointer;

  // core reset seen here
  assign discard_now = fab_core_rst && !core_reset_delayed;
  assign abort_sum   = {1'b0, abort_count} + {5'd0, fab_level};
  assign abort_ready = abort_pending && !discard_now;

  // next beat for the port, or the beat shown where none is waiting
  assign beat_available = abort_ready || entry_available;

  always_comb begin
    if (abort_ready) begin
      next_beat = {1'b1, 8'd0, abort_count, 5'd0, 1'b1, 106'd0};
    end else if (entry_available) begin
      next_beat = head_entry;
    end else begin
      next_beat = {desc_tlast, desc_tdata};
    end
  end

  // desc_tready reaches only these two terms.
  assign load = desc_tready || !desc_tvalid;
  assign pop  = load && entry_available && !abort_ready;

  // A reset keeps the read pointer for its first sixteen edges, while the
  // core side counts the discards from it, and clears it after. No entry is
  // popped during a reset.
  always_ff @(posedge fab_clk) begin
    fab_reset_history <= {fab_reset_history[14:0], fab_rst};
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      if (fab_reset_history[15]) begin
        read_pointer      <= '0;
        read_pointer_gray <= '0;
      end
    end else if (pop) begin
      read_pointer      <= read_pointer + 4'd1;
      read_pointer_gray <= gray_from_binary(read_pointer + 4'd1);
    end
  end

  // A core reset alone leaves the port register and the packet state alone,
  // so the beat on the port is delivered and an abort beat can follow it.
  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      core_reset_delayed <= 1'b0;
      packet_open        <= 1'b0;
      abort_pending      <= 1'b0;
      abort_count        <= '0;
    end else begin
      core_reset_delayed <= fab_core_rst;
      if (discard_now) begin
        packet_open   <= 1'b0;
        abort_pending <= abort_pending || packet_open || (fab_level != 4'd0);
        abort_count   <= abort_sum[8] ? 8'hFF : abort_sum[7:0];
      end else if (load && abort_ready) begin
        abort_pending <= 1'b0;
        abort_count   <= '0;
      end else if (pop) begin
        packet_open <= !head_entry[128];
      end
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (fab_port_rst) begin
      desc_tvalid <= 1'b0;
      desc_tlast  <= 1'b0;
    end else if (load) begin
      desc_tvalid <= beat_available;
      desc_tlast  <= next_beat[128];
    end
  end

  // The data register changes only with a new beat, so its clock is gated
  // by that load alone.
  logic data_load;
  logic data_clk;

  assign data_load = load && beat_available;

  clock_gate u_data_gate (
    .clk         (fab_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (data_load) begin
      desc_tdata <= next_beat[127:0];
    end
  end

endmodule
