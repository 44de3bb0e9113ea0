// ============================================================================
// ffc.sv   Flat-field tables and pixel correction
// ============================================================================

module ffc (
  input  logic         clk,
  input  logic         rst,
  input  logic         correct_enable,
  input  logic [1:0]   correct_camera,
  input  logic [10:0]  correct_index,
  input  logic [7:0]   correct_raw,
  output logic [7:0]   corrected_value,
  input  logic         ffc_table_request,
  input  logic         ffc_table_write,
  input  logic [9:0]   ffc_table_address,
  input  logic [127:0] ffc_table_write_data,
  output logic         ffc_table_acknowledge,
  output logic [127:0] ffc_table_read_data
);

  logic                access_start;
  logic                access_pending;
  logic [3:0]          table_enable;
  logic                table_write;
  logic [7:0]          table_address;
  logic [127:0]        table_data [4];

  logic [2:0]          lane_1;
  logic [1:0]          camera_1;
  logic [7:0]          raw_1;
  logic [15:0]         lane_word;
  logic [7:0]          dark_2;
  logic [7:0]          gain_2;
  logic [7:0]          raw_2;
  logic signed [8:0]   difference_3;
  logic [7:0]          gain_3;
  logic signed [12:0]  product_low_4;
  logic signed [12:0]  product_high_4;
  logic signed [16:0]  sum_5;
  logic signed [9:0]   shifted_5;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // The register bank accepts a table access only while no enabled line is
  // in progress, so an access and a pixel read never meet on a table.
  assign access_start = ffc_table_request && !access_pending && !ffc_table_acknowledge;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      table_enable[n] = (correct_enable && correct_camera == n[1:0])
                     || (access_start && ffc_table_address[9:8] == n[1:0]);
    end
  end

  assign table_write   = access_start && ffc_table_write;
  assign table_address = access_start ? ffc_table_address[7:0] : correct_index[10:3];

  sram_256x128 u_table_0 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write),
    .address    (table_address),
    .write_data (ffc_table_write_data),
    .read_data  (table_data[0])
  );

  sram_256x128 u_table_1 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write),
    .address    (table_address),
    .write_data (ffc_table_write_data),
    .read_data  (table_data[1])
  );

  sram_256x128 u_table_2 (
    .clk        (clk),
    .enable     (table_enable[2]),
    .write      (table_write),
    .address    (table_address),
    .write_data (ffc_table_write_data),
    .read_data  (table_data[2])
  );

  sram_256x128 u_table_3 (
    .clk        (clk),
    .enable     (table_enable[3]),
    .write      (table_write),
    .address    (table_address),
    .write_data (ffc_table_write_data),
    .read_data  (table_data[3])
  );

  // --------------------------------------------------------------------------
  // Table access handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending        <= 1'b0;
      ffc_table_acknowledge <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_pending) begin
        ffc_table_acknowledge <= 1'b1;
      end else if (!ffc_table_request) begin
        ffc_table_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_pending) begin
      ffc_table_read_data <= table_data[ffc_table_address[9:8]];
    end
  end

  // --------------------------------------------------------------------------
  // Correction pipeline
  // --------------------------------------------------------------------------

  // table read
  always_ff @(posedge clk) begin
    lane_1   <= correct_index[2:0];
    camera_1 <= correct_camera;
    raw_1    <= correct_raw;
  end

  // lane select after the macro
  assign lane_word = table_data[camera_1][16*lane_1 +: 16];

  always_ff @(posedge clk) begin
    dark_2 <= lane_word[7:0];
    gain_2 <= lane_word[15:8];
    raw_2  <= raw_1;
  end

  // dark offset
  always_ff @(posedge clk) begin
    difference_3 <= $signed({1'b0, raw_2}) - $signed({1'b0, dark_2});
    gain_3       <= gain_2;
  end

  // gain in two 4-bit halves
  always_ff @(posedge clk) begin
    product_low_4  <= difference_3 * $signed({1'b0, gain_3[3:0]});
    product_high_4 <= difference_3 * $signed({1'b0, gain_3[7:4]});
  end

  // rounding shift and clamp
  assign sum_5     = (17'(product_high_4) <<< 4) + 17'(product_low_4) + 17'sd64;
  assign shifted_5 = 10'(sum_5 >>> 7);

  always_ff @(posedge clk) begin
    if (shifted_5 < 0) begin
      corrected_value <= 8'd0;
    end else if (shifted_5 > 10'sd255) begin
      corrected_value <= 8'd255;
    end else begin
      corrected_value <= shifted_5[7:0];
    end
  end

endmodule
