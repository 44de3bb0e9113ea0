// ============================================================================
// cam_fifo.sv   Camera FIFO from px_clk into the core clock
// ============================================================================

module cam_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [45:0] write_word,
  output logic [5:0]  write_free,
  input  logic        clk,
  input  logic        read_clk,
  input  logic        read_rst,
  output logic        fifo_not_empty,
  input  logic        read_request,
  output logic        read_valid,
  output logic [45:0] read_data
);

  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_gray;
  logic [5:0]  write_gray_synced;

  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray;
  logic [5:0]  read_gray_synced;
  logic [5:0]  read_pointer_synced;

  logic [45:0] macro_data;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  sram_32x46 u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    (write_word),
    .read_clk      (read_clk),
    .read_enable   (read_request),
    .read_address  (read_pointer[4:0]),
    .read_data     (macro_data)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  synchronizer #(
    .WIDTH (6)
  ) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  gray_to_binary #(
    .WIDTH (6)
  ) u_read_binary (
    .gray   (read_gray_synced),
    .binary (read_pointer_synced)
  );

  assign write_free = 6'd32 - (write_pointer - read_pointer_synced);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (6)
  ) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign fifo_not_empty = read_gray != write_gray_synced;

  assign read_pointer_next = read_pointer + 6'd1;

  // The reader requests a word only after it has seen the flag high, so a
  // request needs no empty check.
  always_ff @(posedge clk) begin
    if (read_rst) begin
      read_pointer <= 6'd0;
      read_gray    <= 6'd0;
    end else if (read_request) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // The flag leads read_data by one cycle, so a flag that the reader sets on
  // it is high from the cycle in which the word is in read_data.
  always_ff @(posedge clk) begin
    if (read_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  // read register next to the macro
  always_ff @(posedge read_clk) begin
    if (read_valid) begin
      read_data <= macro_data;
    end
  end

endmodule
