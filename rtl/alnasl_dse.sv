// ============================================================================
// alnasl_dse.sv   Streaming defect segmenter top level
// ============================================================================

module alnasl_dse #(
  parameter int MAC_COLUMNS = 40
) (
  input  logic [31:0]  cam0_data,
  input  logic         cam0_valid,
  input  logic         cam0_sol,
  input  logic         cam0_eol,
  output logic         cam0_ready,
  input  logic [31:0]  cam1_data,
  input  logic         cam1_valid,
  input  logic         cam1_sol,
  input  logic         cam1_eol,
  output logic         cam1_ready,
  input  logic [31:0]  cam2_data,
  input  logic         cam2_valid,
  input  logic         cam2_sol,
  input  logic         cam2_eol,
  output logic         cam2_ready,
  input  logic [31:0]  cam3_data,
  input  logic         cam3_valid,
  input  logic         cam3_sol,
  input  logic         cam3_eol,
  output logic         cam3_ready,
  input  logic         px_clk,
  input  logic         px_rst_n,

  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  output logic         desc_tlast,
  input  logic         desc_tready,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_root_clk;
  logic front_clk;
  logic encode_clk;
  logic blob_clk;
  logic px_root_clk;
  logic fab_root_clk;
  logic ring_root_clk;

  logic core_rst;
  logic core_px_rst;
  logic core_fab_rst;
  logic core_ring_rst;
  logic px_rst;
  logic px_core_rst;
  logic fab_rst;
  logic fab_core_rst;
  logic ring_rst;
  logic ring_core_rst;

  logic front_enable;
  logic encode_enable;
  logic blob_enable;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .px_clk        (px_clk),
    .fab_clk       (fab_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .px_rst_n      (px_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ring_rst_n    (ring_rst_n),
    .front_enable  (front_enable),
    .encode_enable (encode_enable),
    .blob_enable   (blob_enable),
    .core_root_clk (core_root_clk),
    .front_clk     (front_clk),
    .encode_clk    (encode_clk),
    .blob_clk      (blob_clk),
    .px_root_clk   (px_root_clk),
    .fab_root_clk  (fab_root_clk),
    .ring_root_clk (ring_root_clk),
    .core_rst      (core_rst),
    .core_px_rst   (core_px_rst),
    .core_fab_rst  (core_fab_rst),
    .core_ring_rst (core_ring_rst),
    .px_rst        (px_rst),
    .px_core_rst   (px_core_rst),
    .fab_rst       (fab_rst),
    .fab_core_rst  (fab_core_rst),
    .ring_rst      (ring_rst),
    .ring_core_rst (ring_core_rst)
  );

  // Scan chains are stitched after synthesis, so their outputs stay low here.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Configuration, commands and status
  // --------------------------------------------------------------------------

  logic         cfg_enable;
  logic [2:0]   cfg_recipe;
  logic [7:0]   cfg_overlap_0;
  logic [7:0]   cfg_overlap_1;
  logic [7:0]   cfg_overlap_2;
  logic [12:0]  cfg_line_length;
  logic [12:0]  cfg_threshold;
  logic [3:0]   cfg_k;
  logic [15:0]  cfg_height_limit;
  logic         front_restart_toggle;
  logic         row_restart_toggle;
  logic         encode_restart_toggle;
  logic         blob_restart_toggle;
  logic         flush_toggle;
  logic         recipe_write_toggle;

  logic         ffc_table_request;
  logic         ffc_table_write;
  logic [9:0]   ffc_table_address;
  logic [127:0] ffc_table_write_data;
  logic         ffc_table_acknowledge;
  logic [127:0] ffc_table_read_data;
  logic         weight_table_request;
  logic         weight_table_write;
  logic [5:0]   weight_table_address;
  logic [255:0] weight_table_write_data;
  logic         weight_table_acknowledge;
  logic [255:0] weight_table_read_data;

  logic [3:0]   fifo_not_empty;
  logic         front_busy;
  logic         front_active;
  logic         front_restart_taken;
  logic         row_restart_taken;
  logic         front_flush_taken;
  logic         encode_busy;
  logic         encode_restart_taken;
  logic         encode_recipe_write_taken;
  logic [2:0]   recipe_active;
  logic         blob_busy;
  logic         blob_restart_taken;
  logic         flush_done_toggle;
  logic         lines_discarded_pulse;
  logic [3:0]   framing_error_pulse;
  logic         line_scored_pulse;
  logic         run_overflow_pulse;
  logic         labels_exhausted_pulse;
  logic         split_pulse;
  logic         blobs_discarded_pulse;
  logic [8:0]   blobs_discarded_count;
  logic         fab_discards_pulse;
  logic [3:0]   fab_discards_count;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic         request_toggle;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic         response_error;
  logic [31:0]  response_data;

  ring_node u_ring_node (
    .clk                (ring_root_clk),
    .rst                (ring_rst),
    .crossing_rst       (ring_core_rst),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  reg_bank u_reg_bank (
    .clk                       (core_root_clk),
    .rst                       (core_rst),
    .crossing_rst              (core_ring_rst),
    .scan_en                   (scan_en),
    .request_toggle            (request_toggle),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_data              (request_data),
    .acknowledge_toggle        (acknowledge_toggle),
    .response_error            (response_error),
    .response_data             (response_data),
    .cfg_enable                (cfg_enable),
    .cfg_recipe                (cfg_recipe),
    .cfg_overlap_0             (cfg_overlap_0),
    .cfg_overlap_1             (cfg_overlap_1),
    .cfg_overlap_2             (cfg_overlap_2),
    .cfg_line_length           (cfg_line_length),
    .cfg_threshold             (cfg_threshold),
    .cfg_k                     (cfg_k),
    .cfg_height_limit          (cfg_height_limit),
    .front_restart_toggle      (front_restart_toggle),
    .row_restart_toggle        (row_restart_toggle),
    .encode_restart_toggle     (encode_restart_toggle),
    .blob_restart_toggle       (blob_restart_toggle),
    .flush_toggle              (flush_toggle),
    .recipe_write_toggle       (recipe_write_toggle),
    .ffc_table_request         (ffc_table_request),
    .ffc_table_write           (ffc_table_write),
    .ffc_table_address         (ffc_table_address),
    .ffc_table_write_data      (ffc_table_write_data),
    .ffc_table_acknowledge     (ffc_table_acknowledge),
    .ffc_table_read_data       (ffc_table_read_data),
    .weight_table_request      (weight_table_request),
    .weight_table_write        (weight_table_write),
    .weight_table_address      (weight_table_address),
    .weight_table_write_data   (weight_table_write_data),
    .weight_table_acknowledge  (weight_table_acknowledge),
    .weight_table_read_data    (weight_table_read_data),
    .front_active              (front_active),
    .front_restart_taken       (front_restart_taken),
    .row_restart_taken         (row_restart_taken),
    .encode_busy               (encode_busy),
    .encode_restart_taken      (encode_restart_taken),
    .encode_recipe_write_taken (encode_recipe_write_taken),
    .recipe_active             (recipe_active),
    .blob_busy                 (blob_busy),
    .blob_restart_taken        (blob_restart_taken),
    .flush_done_toggle         (flush_done_toggle),
    .front_open                (front_enable),
    .encode_open               (encode_enable),
    .blob_open                 (blob_enable),
    .lines_discarded_pulse     (lines_discarded_pulse),
    .framing_error_pulse       (framing_error_pulse),
    .line_scored_pulse         (line_scored_pulse),
    .run_overflow_pulse        (run_overflow_pulse),
    .labels_exhausted_pulse    (labels_exhausted_pulse),
    .split_pulse               (split_pulse),
    .blobs_discarded_pulse     (blobs_discarded_pulse),
    .blobs_discarded_count     (blobs_discarded_count),
    .fab_discards_pulse        (fab_discards_pulse),
    .fab_discards_count        (fab_discards_count)
  );

  // --------------------------------------------------------------------------
  // Idle gating
  // --------------------------------------------------------------------------

  logic         pixel_valid;
  logic         run_valid;

  idle_control u_idle_control (
    .clk                       (core_root_clk),
    .rst                       (core_rst),
    .fifo_not_empty            (fifo_not_empty),
    .ffc_table_request         (ffc_table_request),
    .weight_table_request      (weight_table_request),
    .front_restart_toggle      (front_restart_toggle),
    .encode_restart_toggle     (encode_restart_toggle),
    .blob_restart_toggle       (blob_restart_toggle),
    .flush_toggle              (flush_toggle),
    .recipe_write_toggle       (recipe_write_toggle),
    .cfg_recipe                (cfg_recipe),
    .front_busy                (front_busy),
    .front_restart_taken       (front_restart_taken),
    .front_flush_taken         (front_flush_taken),
    .pixel_valid               (pixel_valid),
    .encode_busy               (encode_busy),
    .encode_restart_taken      (encode_restart_taken),
    .encode_recipe_write_taken (encode_recipe_write_taken),
    .recipe_active             (recipe_active),
    .run_valid                 (run_valid),
    .blob_busy                 (blob_busy),
    .blob_restart_taken        (blob_restart_taken),
    .front_enable              (front_enable),
    .encode_enable             (encode_enable),
    .blob_enable               (blob_enable)
  );

  // --------------------------------------------------------------------------
  // Camera receivers and FIFOs
  // --------------------------------------------------------------------------

  logic [5:0]        write_free   [4];
  logic [3:0]        write_enable;
  logic [45:0]       write_word   [4];
  logic [3:0]        fifo_read_request;
  logic [3:0]        fifo_read_valid;
  logic [3:0][45:0]  fifo_read_data;

  cam_rx u_cam_rx_0 (
    .clk          (px_root_clk),
    .rst          (px_rst),
    .fifo_rst     (px_core_rst),
    .cam_data     (cam0_data),
    .cam_valid    (cam0_valid),
    .cam_sol      (cam0_sol),
    .cam_eol      (cam0_eol),
    .cam_ready    (cam0_ready),
    .write_free   (write_free[0]),
    .write_enable (write_enable[0]),
    .write_word   (write_word[0])
  );

  cam_fifo u_cam_fifo_0 (
    .write_clk      (px_root_clk),
    .write_rst      (px_core_rst),
    .write_enable   (write_enable[0]),
    .write_word     (write_word[0]),
    .write_free     (write_free[0]),
    .clk            (core_root_clk),
    .read_clk       (front_clk),
    .read_rst       (core_px_rst),
    .fifo_not_empty (fifo_not_empty[0]),
    .read_request   (fifo_read_request[0]),
    .read_valid     (fifo_read_valid[0]),
    .read_data      (fifo_read_data[0])
  );

  cam_rx u_cam_rx_1 (
    .clk          (px_root_clk),
    .rst          (px_rst),
    .fifo_rst     (px_core_rst),
    .cam_data     (cam1_data),
    .cam_valid    (cam1_valid),
    .cam_sol      (cam1_sol),
    .cam_eol      (cam1_eol),
    .cam_ready    (cam1_ready),
    .write_free   (write_free[1]),
    .write_enable (write_enable[1]),
    .write_word   (write_word[1])
  );

  cam_fifo u_cam_fifo_1 (
    .write_clk      (px_root_clk),
    .write_rst      (px_core_rst),
    .write_enable   (write_enable[1]),
    .write_word     (write_word[1]),
    .write_free     (write_free[1]),
    .clk            (core_root_clk),
    .read_clk       (front_clk),
    .read_rst       (core_px_rst),
    .fifo_not_empty (fifo_not_empty[1]),
    .read_request   (fifo_read_request[1]),
    .read_valid     (fifo_read_valid[1]),
    .read_data      (fifo_read_data[1])
  );

  cam_rx u_cam_rx_2 (
    .clk          (px_root_clk),
    .rst          (px_rst),
    .fifo_rst     (px_core_rst),
    .cam_data     (cam2_data),
    .cam_valid    (cam2_valid),
    .cam_sol      (cam2_sol),
    .cam_eol      (cam2_eol),
    .cam_ready    (cam2_ready),
    .write_free   (write_free[2]),
    .write_enable (write_enable[2]),
    .write_word   (write_word[2])
  );

  cam_fifo u_cam_fifo_2 (
    .write_clk      (px_root_clk),
    .write_rst      (px_core_rst),
    .write_enable   (write_enable[2]),
    .write_word     (write_word[2]),
    .write_free     (write_free[2]),
    .clk            (core_root_clk),
    .read_clk       (front_clk),
    .read_rst       (core_px_rst),
    .fifo_not_empty (fifo_not_empty[2]),
    .read_request   (fifo_read_request[2]),
    .read_valid     (fifo_read_valid[2]),
    .read_data      (fifo_read_data[2])
  );

  cam_rx u_cam_rx_3 (
    .clk          (px_root_clk),
    .rst          (px_rst),
    .fifo_rst     (px_core_rst),
    .cam_data     (cam3_data),
    .cam_valid    (cam3_valid),
    .cam_sol      (cam3_sol),
    .cam_eol      (cam3_eol),
    .cam_ready    (cam3_ready),
    .write_free   (write_free[3]),
    .write_enable (write_enable[3]),
    .write_word   (write_word[3])
  );

  cam_fifo u_cam_fifo_3 (
    .write_clk      (px_root_clk),
    .write_rst      (px_core_rst),
    .write_enable   (write_enable[3]),
    .write_word     (write_word[3]),
    .write_free     (write_free[3]),
    .clk            (core_root_clk),
    .read_clk       (front_clk),
    .read_rst       (core_px_rst),
    .fifo_not_empty (fifo_not_empty[3]),
    .read_request   (fifo_read_request[3]),
    .read_valid     (fifo_read_valid[3]),
    .read_data      (fifo_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Correction and stitching
  // --------------------------------------------------------------------------

  logic         correct_enable;
  logic [1:0]   correct_camera;
  logic [10:0]  correct_index;
  logic [7:0]   correct_raw;
  logic [7:0]   corrected_value;
  logic         pixel_ready;
  logic         row_pixel_ready;
  logic         row_pixel_valid;
  logic [7:0]   pixel_value;
  logic         pixel_first;
  logic         pixel_flush;

  ffc u_ffc (
    .clk                   (front_clk),
    .rst                   (core_rst),
    .correct_enable        (correct_enable),
    .correct_camera        (correct_camera),
    .correct_index         (correct_index),
    .correct_raw           (correct_raw),
    .corrected_value       (corrected_value),
    .ffc_table_request     (ffc_table_request),
    .ffc_table_write       (ffc_table_write),
    .ffc_table_address     (ffc_table_address),
    .ffc_table_write_data  (ffc_table_write_data),
    .ffc_table_acknowledge (ffc_table_acknowledge),
    .ffc_table_read_data   (ffc_table_read_data)
  );

  stitcher u_stitcher (
    .clk                   (front_clk),
    .rst                   (core_rst),
    .cfg_enable            (cfg_enable),
    .cfg_overlap_0         (cfg_overlap_0),
    .cfg_overlap_1         (cfg_overlap_1),
    .cfg_overlap_2         (cfg_overlap_2),
    .cfg_line_length       (cfg_line_length),
    .restart_toggle        (front_restart_toggle),
    .flush_toggle          (flush_toggle),
    .fifo_rst              (core_px_rst),
    .fifo_not_empty        (fifo_not_empty),
    .fifo_read_request     (fifo_read_request),
    .fifo_read_valid       (fifo_read_valid),
    .fifo_read_data        (fifo_read_data),
    .correct_enable        (correct_enable),
    .correct_camera        (correct_camera),
    .correct_index         (correct_index),
    .correct_raw           (correct_raw),
    .corrected_value       (corrected_value),
    .pixel_valid           (pixel_valid),
    .pixel_ready           (pixel_ready),
    .pixel_value           (pixel_value),
    .pixel_first           (pixel_first),
    .pixel_flush           (pixel_flush),
    .front_busy            (front_busy),
    .front_active          (front_active),
    .front_restart_taken   (front_restart_taken),
    .front_flush_taken     (front_flush_taken),
    .lines_discarded_pulse (lines_discarded_pulse),
    .framing_error_pulse   (framing_error_pulse)
  );

  // --------------------------------------------------------------------------
  // Window, encoder and cleanup
  // --------------------------------------------------------------------------

  logic         window_valid;
  logic         window_ready;
  logic [71:0]  window_pixels;
  logic [12:0]  window_column;
  logic [15:0]  window_line;
  logic         window_scored;
  logic         window_last;
  logic         window_flush;
  logic         row_buffer_busy;

  logic         score_valid;
  logic [12:0]  score_value;
  logic [12:0]  score_column;
  logic [15:0]  score_line;
  logic         score_scored;
  logic         score_last;
  logic         score_flush;
  logic [5:0]   run_queue_free;
  logic         cleanup_busy;

  logic         run_ready;
  logic         merger_run_ready;
  logic         merger_run_valid;
  logic [1:0]   run_kind;
  logic [12:0]  run_first;
  logic [12:0]  run_last;
  logic [12:0]  run_peak;
  logic [15:0]  run_line;

  // A stream between two gated branches transfers only on an edge that
  // reaches the receiver. The ready is masked with the receiver's gate
  // enable, which decides whether the next edge reaches it, because a
  // receiver woken by the new entry sees its first edge a cycle late. The
  // valid is masked with the same enable, so that a receiver whose gate is
  // held open takes no entry that the sender still holds.
  assign pixel_ready      = row_pixel_ready & encode_enable;
  assign run_ready        = merger_run_ready & blob_enable;
  assign row_pixel_valid  = pixel_valid & encode_enable;
  assign merger_run_valid = run_valid & blob_enable;

  row_buffer u_row_buffer (
    .clk             (encode_clk),
    .rst             (core_rst),
    .cfg_line_length (cfg_line_length),
    .restart_toggle  (row_restart_toggle),
    .restart_taken   (row_restart_taken),
    .pixel_valid     (row_pixel_valid),
    .pixel_ready     (row_pixel_ready),
    .pixel_value     (pixel_value),
    .pixel_first     (pixel_first),
    .pixel_flush     (pixel_flush),
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window_pixels   (window_pixels),
    .window_column   (window_column),
    .window_line     (window_line),
    .window_scored   (window_scored),
    .window_last     (window_last),
    .window_flush    (window_flush),
    .row_buffer_busy (row_buffer_busy)
  );

  encoder #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_encoder (
    .clk                       (encode_clk),
    .rst                       (core_rst),
    .cfg_recipe                (cfg_recipe),
    .restart_toggle            (encode_restart_toggle),
    .recipe_write_toggle       (recipe_write_toggle),
    .weight_table_request      (weight_table_request),
    .weight_table_write        (weight_table_write),
    .weight_table_address      (weight_table_address),
    .weight_table_write_data   (weight_table_write_data),
    .weight_table_acknowledge  (weight_table_acknowledge),
    .weight_table_read_data    (weight_table_read_data),
    .window_valid              (window_valid),
    .window_ready              (window_ready),
    .window_pixels             (window_pixels),
    .window_column             (window_column),
    .window_line               (window_line),
    .window_scored             (window_scored),
    .window_last               (window_last),
    .window_flush              (window_flush),
    .score_valid               (score_valid),
    .score_value               (score_value),
    .score_column              (score_column),
    .score_line                (score_line),
    .score_scored              (score_scored),
    .score_last                (score_last),
    .score_flush               (score_flush),
    .run_queue_free            (run_queue_free),
    .row_buffer_busy           (row_buffer_busy),
    .cleanup_busy              (cleanup_busy),
    .encode_busy               (encode_busy),
    .encode_restart_taken      (encode_restart_taken),
    .encode_recipe_write_taken (encode_recipe_write_taken),
    .recipe_active             (recipe_active)
  );

  cleanup u_cleanup (
    .clk                (encode_clk),
    .rst                (core_rst),
    .cfg_threshold      (cfg_threshold),
    .cfg_k              (cfg_k),
    .score_valid        (score_valid),
    .score_value        (score_value),
    .score_column       (score_column),
    .score_line         (score_line),
    .score_scored       (score_scored),
    .score_last         (score_last),
    .score_flush        (score_flush),
    .run_queue_free     (run_queue_free),
    .run_valid          (run_valid),
    .run_ready          (run_ready),
    .run_kind           (run_kind),
    .run_first          (run_first),
    .run_last           (run_last),
    .run_peak           (run_peak),
    .run_line           (run_line),
    .line_scored_pulse  (line_scored_pulse),
    .run_overflow_pulse (run_overflow_pulse),
    .cleanup_busy       (cleanup_busy)
  );

  // --------------------------------------------------------------------------
  // Blob merger and descriptor output
  // --------------------------------------------------------------------------

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_last;

  blob_merger u_blob_merger (
    .clk                    (blob_clk),
    .rst                    (core_rst),
    .cfg_height_limit       (cfg_height_limit),
    .restart_toggle         (blob_restart_toggle),
    .run_valid              (merger_run_valid),
    .run_ready              (merger_run_ready),
    .run_kind               (run_kind),
    .run_first              (run_first),
    .run_last               (run_last),
    .run_peak               (run_peak),
    .run_line               (run_line),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_data              (desc_data),
    .desc_last              (desc_last),
    .blob_busy              (blob_busy),
    .blob_restart_taken     (blob_restart_taken),
    .flush_done_toggle      (flush_done_toggle),
    .labels_exhausted_pulse (labels_exhausted_pulse),
    .split_pulse            (split_pulse),
    .blobs_discarded_pulse  (blobs_discarded_pulse),
    .blobs_discarded_count  (blobs_discarded_count)
  );

  // The fabric side takes the crossing reset both as its FIFO reset and as
  // the core reset it reacts to, since a fabric reset alone also resets the
  // port register and so masks the reaction.
  desc_out u_desc_out (
    .clk                (core_root_clk),
    .rst                (core_fab_rst),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_last          (desc_last),
    .fab_discards_pulse (fab_discards_pulse),
    .fab_discards_count (fab_discards_count),
    .fab_clk            (fab_root_clk),
    .fab_rst            (fab_core_rst),
    .fab_port_rst       (fab_rst),
    .fab_core_rst       (fab_core_rst),
    .desc_tdata         (desc_tdata),
    .desc_tvalid        (desc_tvalid),
    .desc_tlast         (desc_tlast),
    .desc_tready        (desc_tready)
  );

endmodule
