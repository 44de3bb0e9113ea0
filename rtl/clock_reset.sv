// ============================================================================
// clock_reset.sv   Test clock muxes, root clock gates and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic core_clk,
  input  logic px_clk,
  input  logic fab_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic px_rst_n,
  input  logic fab_rst_n,
  input  logic ring_rst_n,
  input  logic front_enable,
  input  logic encode_enable,
  input  logic blob_enable,
  output logic core_root_clk,
  output logic front_clk,
  output logic encode_clk,
  output logic blob_clk,
  output logic px_root_clk,
  output logic fab_root_clk,
  output logic ring_root_clk,
  output logic core_rst,
  output logic core_px_rst,
  output logic core_fab_rst,
  output logic core_ring_rst,
  output logic px_rst,
  output logic px_core_rst,
  output logic fab_rst,
  output logic fab_core_rst,
  output logic ring_rst,
  output logic ring_core_rst
);

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------

  clock_mux u_mux_core (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (core_root_clk)
  );

  clock_mux u_mux_px (
    .functional_clk (px_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (px_root_clk)
  );

  clock_mux u_mux_fab (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (fab_root_clk)
  );

  clock_mux u_mux_ring (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (ring_root_clk)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  clock_gate u_gate_front (
    .clk         (core_root_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_gate_encode (
    .clk         (core_root_clk),
    .enable      (encode_enable),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  clock_gate u_gate_blob (
    .clk         (core_root_clk),
    .enable      (blob_enable),
    .test_enable (scan_en),
    .gated_clk   (blob_clk)
  );

  // --------------------------------------------------------------------------
  // Crossing reset requests
  // --------------------------------------------------------------------------

  // A crossing is held in reset on both of its sides while either port
  // reset is low, so each side sees the AND of the two port resets.
  logic core_px_rst_n;
  logic core_fab_rst_n;
  logic core_ring_rst_n;

  assign core_px_rst_n   = core_rst_n & px_rst_n;
  assign core_fab_rst_n  = core_rst_n & fab_rst_n;
  assign core_ring_rst_n = core_rst_n & ring_rst_n;

  // --------------------------------------------------------------------------
  // Core domain resets
  // --------------------------------------------------------------------------

  reset_synchronizer u_sync_core (
    .clk       (core_root_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  reset_synchronizer u_sync_core_px (
    .clk       (core_root_clk),
    .reset_n   (core_px_rst_n),
    .test_mode (test_mode),
    .reset     (core_px_rst)
  );

  reset_synchronizer u_sync_core_fab (
    .clk       (core_root_clk),
    .reset_n   (core_fab_rst_n),
    .test_mode (test_mode),
    .reset     (core_fab_rst)
  );

  reset_synchronizer u_sync_core_ring (
    .clk       (core_root_clk),
    .reset_n   (core_ring_rst_n),
    .test_mode (test_mode),
    .reset     (core_ring_rst)
  );

  // --------------------------------------------------------------------------
  // Camera domain resets
  // --------------------------------------------------------------------------

  reset_synchronizer u_sync_px (
    .clk       (px_root_clk),
    .reset_n   (px_rst_n),
    .test_mode (test_mode),
    .reset     (px_rst)
  );

  reset_synchronizer u_sync_px_core (
    .clk       (px_root_clk),
    .reset_n   (core_px_rst_n),
    .test_mode (test_mode),
    .reset     (px_core_rst)
  );

  // --------------------------------------------------------------------------
  // Fabric domain resets
  // --------------------------------------------------------------------------

  reset_synchronizer u_sync_fab (
    .clk       (fab_root_clk),
    .reset_n   (fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_rst)
  );

  reset_synchronizer u_sync_fab_core (
    .clk       (fab_root_clk),
    .reset_n   (core_fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_core_rst)
  );

  // --------------------------------------------------------------------------
  // Ring domain resets
  // --------------------------------------------------------------------------

  reset_synchronizer u_sync_ring (
    .clk       (ring_root_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_rst)
  );

  reset_synchronizer u_sync_ring_core (
    .clk       (ring_root_clk),
    .reset_n   (core_ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_core_rst)
  );

endmodule
