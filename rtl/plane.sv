// ============================================================================
// plane.sv : line buffer, window unit and accumulator of one plane
// ============================================================================

module plane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic [31:0] beat_pixels,
  input  logic [7:0]  beat_index,
  input  logic [3:0]  beat_line,
  input  logic        beat_bank,
  input  logic        line_active,
  input  logic        patch_abort,
  input  logic [15:0] tenengrad_threshold,
  input  logic [9:0]  laplacian_threshold,
  output logic        final_valid,
  output logic [4:0]  final_segment,
  output logic [31:0] final_tenengrad,
  output logic [31:0] final_laplacian
);

  import focus_pkg::*;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic plane_clk;
  logic gate_enable;
  logic line_busy;
  logic sum_busy;

  // Stage valids keep the clock running until the last segment of a patch is written
  assign gate_enable = beat_valid | line_active | patch_abort | line_busy | sum_busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (plane_clk)
  );

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  logic        row_valid;
  logic [7:0]  row_index;
  logic [3:0]  row_line;
  logic [31:0] row_top;
  logic [31:0] row_middle;
  logic [31:0] row_bottom;

  line_buffer u_line (
    .clk         (plane_clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_pixels (beat_pixels),
    .beat_index  (beat_index),
    .beat_line   (beat_line),
    .patch_abort (patch_abort),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_line    (row_line),
    .row_top     (row_top),
    .row_middle  (row_middle),
    .row_bottom  (row_bottom),
    .busy        (line_busy)
  );

  // --------------------------------------------------------------------------
  // Window unit
  // --------------------------------------------------------------------------

  logic [3:0][20:0] window_tenengrad;
  logic [3:0][9:0]  window_laplacian;

  window_unit u_win (
    .clk                 (plane_clk),
    .row_valid           (row_valid),
    .row_index           (row_index),
    .row_line            (row_line),
    .row_top             (row_top),
    .row_middle          (row_middle),
    .row_bottom          (row_bottom),
    .tenengrad_threshold (tenengrad_threshold),
    .laplacian_threshold (laplacian_threshold),
    .window_tenengrad    (window_tenengrad),
    .window_laplacian    (window_laplacian)
  );

  // --------------------------------------------------------------------------
  // Segment accumulator
  // --------------------------------------------------------------------------

  segment_acc u_acc (
    .clk              (plane_clk),
    .rst_n            (rst_n),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_line         (row_line),
    .patch_bank       (beat_bank),
    .patch_abort      (patch_abort),
    .window_tenengrad (window_tenengrad),
    .window_laplacian (window_laplacian),
    .final_valid      (final_valid),
    .final_segment    (final_segment),
    .final_tenengrad  (final_tenengrad),
    .final_laplacian  (final_laplacian),
    .busy             (sum_busy)
  );

endmodule
