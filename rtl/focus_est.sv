// ============================================================================
// focus_est.sv : focus estimator top level
// ============================================================================

module focus_est #(
  parameter int PREDICTOR_TAPS = 4
) (
  input  logic        core_clk,
  input  logic        motion_clk,
  input  logic        core_rst_n,
  input  logic        motion_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [95:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_line_start,
  input  logic        pixel_patch_start,

  output logic [7:0]  tag_data,
  output logic        tag_valid,
  output logic        tag_last,
  input  logic        tag_ready,

  output logic [17:0] z_command,
  output logic        z_valid
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic motion_reset_n;
  logic motion_reset_core_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_motion_reset (
    .clk       (motion_clk),
    .rst_n_in  (motion_rst_n),
    .test_mode (test_mode),
    .rst_n_out (motion_reset_n)
  );

  // Motion reset seen in the core domain clears the sending side of the crossing
  reset_sync u_motion_reset_core (
    .clk       (core_clk),
    .rst_n_in  (motion_rst_n),
    .test_mode (test_mode),
    .rst_n_out (motion_reset_core_n)
  );

  // --------------------------------------------------------------------------
  // Pixel front
  // --------------------------------------------------------------------------

  logic        clear_done;
  logic        beat_valid;
  logic [95:0] beat_data;
  logic [7:0]  beat_index;
  logic [3:0]  beat_line;
  logic        beat_bank;
  logic        line_active;
  logic        patch_start;
  logic        patch_abort;
  logic        framing_error;
  logic        packet_valid;
  logic [95:0] packet_data;

  pixel_front u_front (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .clear_done        (clear_done),
    .pixel_data        (pixel_data),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_patch_start (pixel_patch_start),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_line         (beat_line),
    .beat_bank         (beat_bank),
    .line_active       (line_active),
    .patch_start       (patch_start),
    .patch_abort       (patch_abort),
    .framing_error     (framing_error),
    .packet_valid      (packet_valid),
    .packet_data       (packet_data)
  );

  // --------------------------------------------------------------------------
  // Packet unit and the patch set
  // --------------------------------------------------------------------------

  logic [15:0] tenengrad_threshold;
  logic [9:0]  laplacian_threshold;
  logic [7:0]  weight_tenengrad;
  logic [7:0]  weight_laplacian;
  logic [20:0] curvature_min;
  logic [3:0]  confidence_shift;
  logic [12:0] weight_min;
  logic [9:0]  gain_error;
  logic [9:0]  gain_swath;
  logic [17:0] z_base;
  logic [PREDICTOR_TAPS*12-1:0] taps;
  logic [8:0]  patch_tile;
  logic        patch_clear_history;
  logic        patch_swath_valid;
  logic        set_load;
  logic        low_confidence;
  logic        tag_dropped;
  logic        command_dropped;
  logic        tile_read_request;
  logic [8:0]  tile_read_index;
  logic        tile_read_high;
  logic        tile_read_valid;
  logic [31:0] tile_read_data;
  logic        response_busy;
  logic        response_valid;
  logic [7:0]  response_address;
  logic [31:0] response_data;

  packet_unit #(
    .PREDICTOR_TAPS (PREDICTOR_TAPS)
  ) u_packet (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .packet_valid        (packet_valid),
    .packet_data         (packet_data),
    .patch_start         (patch_start),
    .set_load            (set_load),
    .framing_error       (framing_error),
    .low_confidence      (low_confidence),
    .tag_dropped         (tag_dropped),
    .command_dropped     (command_dropped),
    .tenengrad_threshold (tenengrad_threshold),
    .laplacian_threshold (laplacian_threshold),
    .weight_tenengrad    (weight_tenengrad),
    .weight_laplacian    (weight_laplacian),
    .curvature_min       (curvature_min),
    .confidence_shift    (confidence_shift),
    .weight_min          (weight_min),
    .gain_error          (gain_error),
    .gain_swath          (gain_swath),
    .z_base              (z_base),
    .taps                (taps),
    .patch_tile          (patch_tile),
    .patch_clear_history (patch_clear_history),
    .patch_swath_valid   (patch_swath_valid),
    .tile_read_request   (tile_read_request),
    .tile_read_index     (tile_read_index),
    .tile_read_high      (tile_read_high),
    .tile_read_valid     (tile_read_valid),
    .tile_read_data      (tile_read_data),
    .response_busy       (response_busy),
    .response_valid      (response_valid),
    .response_address    (response_address),
    .response_data       (response_data)
  );

  // --------------------------------------------------------------------------
  // Planes
  // --------------------------------------------------------------------------

  logic [2:0]  final_valid;
  logic [14:0] final_segment;
  logic [95:0] final_tenengrad;
  logic [95:0] final_laplacian;

  plane u_plane_0 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .beat_valid          (beat_valid),
    .beat_pixels         (beat_data[31:0]),
    .beat_index          (beat_index),
    .beat_line           (beat_line),
    .beat_bank           (beat_bank),
    .line_active         (line_active),
    .patch_abort         (patch_abort),
    .tenengrad_threshold (tenengrad_threshold),
    .laplacian_threshold (laplacian_threshold),
    .final_valid         (final_valid[0]),
    .final_segment       (final_segment[4:0]),
    .final_tenengrad     (final_tenengrad[31:0]),
    .final_laplacian     (final_laplacian[31:0])
  );

  plane u_plane_1 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .beat_valid          (beat_valid),
    .beat_pixels         (beat_data[63:32]),
    .beat_index          (beat_index),
    .beat_line           (beat_line),
    .beat_bank           (beat_bank),
    .line_active         (line_active),
    .patch_abort         (patch_abort),
    .tenengrad_threshold (tenengrad_threshold),
    .laplacian_threshold (laplacian_threshold),
    .final_valid         (final_valid[1]),
    .final_segment       (final_segment[9:5]),
    .final_tenengrad     (final_tenengrad[63:32]),
    .final_laplacian     (final_laplacian[63:32])
  );

  plane u_plane_2 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .beat_valid          (beat_valid),
    .beat_pixels         (beat_data[95:64]),
    .beat_index          (beat_index),
    .beat_line           (beat_line),
    .beat_bank           (beat_bank),
    .line_active         (line_active),
    .patch_abort         (patch_abort),
    .tenengrad_threshold (tenengrad_threshold),
    .laplacian_threshold (laplacian_threshold),
    .final_valid         (final_valid[2]),
    .final_segment       (final_segment[14:10]),
    .final_tenengrad     (final_tenengrad[95:64]),
    .final_laplacian     (final_laplacian[95:64])
  );

  // --------------------------------------------------------------------------
  // Fit unit
  // --------------------------------------------------------------------------

  logic        record_valid;
  logic [4:0]  record_segment;
  logic [8:0]  record_tile;
  logic [7:0]  record_confidence;
  logic [15:0] record_error;
  logic        result_valid;
  logic [15:0] result_error;
  logic [12:0] result_weight;

  // The planes run in lockstep, so plane 0 marks every segment
  fit_unit u_fit (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .patch_abort       (patch_abort),
    .final_valid       (final_valid[0]),
    .final_segment     (final_segment[4:0]),
    .final_tenengrad   (final_tenengrad),
    .final_laplacian   (final_laplacian),
    .weight_tenengrad  (weight_tenengrad),
    .weight_laplacian  (weight_laplacian),
    .curvature_min     (curvature_min),
    .confidence_shift  (confidence_shift),
    .weight_min        (weight_min),
    .patch_tile        (patch_tile),
    .set_load          (set_load),
    .record_valid      (record_valid),
    .record_segment    (record_segment),
    .record_tile       (record_tile),
    .record_confidence (record_confidence),
    .record_error      (record_error),
    .result_valid      (result_valid),
    .result_error      (result_error),
    .result_weight     (result_weight),
    .low_confidence    (low_confidence)
  );

  // --------------------------------------------------------------------------
  // Predictor
  // --------------------------------------------------------------------------

  logic        launch;
  logic [17:0] launch_z;

  predictor #(
    .PREDICTOR_TAPS (PREDICTOR_TAPS)
  ) u_pred (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .clear_done          (clear_done),
    .set_load            (set_load),
    .gain_error          (gain_error),
    .gain_swath          (gain_swath),
    .z_base              (z_base),
    .taps                (taps),
    .patch_tile          (patch_tile),
    .patch_clear_history (patch_clear_history),
    .patch_swath_valid   (patch_swath_valid),
    .result_valid        (result_valid),
    .result_error        (result_error),
    .result_weight       (result_weight),
    .tile_read_request   (tile_read_request),
    .tile_read_index     (tile_read_index),
    .tile_read_high      (tile_read_high),
    .tile_read_valid     (tile_read_valid),
    .tile_read_data      (tile_read_data),
    .launch              (launch),
    .launch_z            (launch_z)
  );

  // --------------------------------------------------------------------------
  // Tag unit
  // --------------------------------------------------------------------------

  tag_unit u_tag (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .record_valid      (record_valid),
    .record_segment    (record_segment),
    .record_tile       (record_tile),
    .record_confidence (record_confidence),
    .record_error      (record_error),
    .response_valid    (response_valid),
    .response_address  (response_address),
    .response_data     (response_data),
    .response_busy     (response_busy),
    .tag_dropped       (tag_dropped),
    .tag_data          (tag_data),
    .tag_valid         (tag_valid),
    .tag_last          (tag_last),
    .tag_ready         (tag_ready)
  );

  // --------------------------------------------------------------------------
  // z command crossing
  // --------------------------------------------------------------------------

  z_crossing u_z (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .motion_seen_rst_n (motion_reset_core_n),
    .motion_clk        (motion_clk),
    .motion_rst_n      (motion_reset_n),
    .launch            (launch),
    .launch_z          (launch_z),
    .command_dropped   (command_dropped),
    .z_command         (z_command),
    .z_valid           (z_valid)
  );

endmodule
