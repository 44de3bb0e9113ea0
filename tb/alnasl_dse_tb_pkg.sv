// ============================================================================
// alnasl_dse_tb_pkg.sv   Register map and helpers of the testbench
// ============================================================================

package alnasl_dse_tb_pkg;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_CONTROL          = 16'h0004;
  localparam logic [15:0] REG_COMMAND          = 16'h0008;
  localparam logic [15:0] REG_STATUS           = 16'h000C;
  localparam logic [15:0] REG_SEAM0            = 16'h0010;
  localparam logic [15:0] REG_SEAM1            = 16'h0014;
  localparam logic [15:0] REG_HEIGHT_LIMIT     = 16'h0024;
  localparam logic [15:0] REG_LINE_LENGTH      = 16'h0028;
  localparam logic [15:0] REG_LINE_COUNT       = 16'h002C;
  localparam logic [15:0] REG_RUN_OVERFLOW     = 16'h0030;
  localparam logic [15:0] REG_LINES_DISCARDED  = 16'h0040;
  localparam logic [15:0] REG_FRAMING_ERRORS   = 16'h0044;
  localparam logic [15:0] REG_FAB_DISCARDS     = 16'h0048;
  localparam logic [15:0] REG_RING_STATUS      = 16'hFFFC;
  localparam logic [15:0] TABLE_BASE           = 16'h4000;
  localparam logic [15:0] FFC_TABLE            = 16'h4000;
  localparam logic [15:0] WEIGHT_TABLE         = 16'h8000;

  // Counters from LINE_COUNT to FAB_DISCARDS, one register a word
  localparam logic [15:0] FIRST_COUNTER        = 16'h002C;
  localparam logic [15:0] LAST_COUNTER         = 16'h0048;

  localparam logic [31:0] ID_VALUE             = 32'h4453_4531;
  localparam logic [31:0] COMMAND_FLUSH        = 32'h0000_0001;
  localparam logic [31:0] COMMAND_CLEAR        = 32'h0000_0002;

  localparam int          STATUS_FLUSH_BUSY    = 0;
  localparam int          STATUS_REFUSED       = 2;
  localparam int          STATUS_DRAINING      = 3;
  localparam int          STATUS_FRONT_OPEN    = 4;
  localparam int          STATUS_ENCODE_OPEN   = 5;
  localparam int          STATUS_BLOB_OPEN     = 6;
  localparam int          RING_STATUS_IN_RESET = 8;

  // Word 5 of recipe 0 lies between the weight words and the constants word.
  // The encoder never reads it, so the reset trials may write its top lane.
  // They also write the top lane of a flat-field word of camera 2, which a
  // run must write whole again before its pipeline is enabled.
  localparam logic [15:0] PROBE_ADDRESS        = 16'h80BC;
  localparam logic [15:0] FFC_PROBE_WORD       = 16'h6A50;
  localparam logic [15:0] FFC_PROBE_ADDRESS    = 16'h6A5C;

  // ==========================================================================
  // Ring packets
  // ==========================================================================

  localparam logic [7:0]  NODE_ADDRESS         = 8'h01;
  localparam logic [7:0]  OTHER_NODE_ADDRESS   = 8'h02;
  localparam logic [1:0]  KIND_READ            = 2'd0;
  localparam logic [1:0]  KIND_WRITE           = 2'd1;
  localparam logic [1:0]  KIND_OK              = 2'd2;
  localparam logic [1:0]  KIND_ERROR           = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_OK,
    ACCESS_ERROR,
    ACCESS_LOST
  } access_outcome_t;

  function automatic string outcome_name(access_outcome_t outcome);
    case (outcome)
      ACCESS_OK:    return "ok";
      ACCESS_ERROR: return "error";
      default:      return "lost";
    endcase
  endfunction

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  localparam int          DESC_ABORT           = 106;
  localparam int          DESC_FLUSH           = 105;

  // An abort beat carries only its flag and the discard count in bits 119:112.
  function automatic logic abort_beat_well_formed(logic [127:0] data, logic last);
    logic [127:0] others;
    others              = data;
    others[DESC_ABORT]  = 1'b0;
    others[119:112]     = 8'd0;
    return last && data[DESC_ABORT] && others == '0;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // A private generator keeps every run repeatable from +seed alone.
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h2545_F491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
