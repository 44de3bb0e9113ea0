// ============================================================================
// idle_control.sv   Root clock gate enables and wake requests
// ============================================================================

module idle_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] fifo_not_empty,
  input  logic       ffc_table_request,
  input  logic       weight_table_request,
  input  logic       front_restart_toggle,
  input  logic       encode_restart_toggle,
  input  logic       blob_restart_toggle,
  input  logic       flush_toggle,
  input  logic       recipe_write_toggle,
  input  logic [2:0] cfg_recipe,
  input  logic       front_busy,
  input  logic       front_restart_taken,
  input  logic       front_flush_taken,
  input  logic       pixel_valid,
  input  logic       encode_busy,
  input  logic       encode_restart_taken,
  input  logic       encode_recipe_write_taken,
  input  logic [2:0] recipe_active,
  input  logic       run_valid,
  input  logic       blob_busy,
  input  logic       blob_restart_taken,
  output logic       front_enable,
  output logic       encode_enable,
  output logic       blob_enable
);

  // --------------------------------------------------------------------------
  // Wake requests
  // --------------------------------------------------------------------------

  logic front_wake;
  logic encode_wake;
  logic blob_wake;

  assign front_wake = (|fifo_not_empty)
                    | ffc_table_request
                    | front_busy
                    | (front_restart_toggle != front_restart_taken)
                    | (flush_toggle != front_flush_taken);

  assign encode_wake = pixel_valid
                     | encode_busy
                     | weight_table_request
                     | (encode_restart_toggle != encode_restart_taken)
                     | (recipe_write_toggle != encode_recipe_write_taken)
                     | (cfg_recipe != recipe_active);

  assign blob_wake = run_valid
                   | blob_busy
                   | (blob_restart_toggle != blob_restart_taken);

  // --------------------------------------------------------------------------
  // Idle hold per gate
  // --------------------------------------------------------------------------

  idle_hold u_hold_front (
    .clk    (clk),
    .rst    (rst),
    .wake   (front_wake),
    .enable (front_enable)
  );

  idle_hold u_hold_encode (
    .clk    (clk),
    .rst    (rst),
    .wake   (encode_wake),
    .enable (encode_enable)
  );

  idle_hold u_hold_blob (
    .clk    (clk),
    .rst    (rst),
    .wake   (blob_wake),
    .enable (blob_enable)
  );

endmodule
