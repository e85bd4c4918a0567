// =============================================================================
// line_buffer_enables_tb.sv : line buffer macro enables under the locked testbench
// =============================================================================

`timescale 1ns / 1ps

module line_buffer_enables_tb;

  focus_est_tb focus_est_tb ();

  // ===========================================================================
  // Own tracking from the pixel port
  // ===========================================================================

  // Reset and clear_done are taken where the pixel front sees them, behind the
  // reset synchronizer and the memory clear
  logic       track_valid;
  logic [7:0] track_index;
  logic [3:0] track_line;
  int         track_patch;
  logic       track_abort;
  logic       track_done;
  int         track_done_patch;

  line_tracker u_tracker (
    .clk               (focus_est_tb.dut.core_clk),
    .rst_n             (focus_est_tb.dut.core_reset_n),
    .clear_done        (focus_est_tb.dut.clear_done),
    .pixel_valid       (focus_est_tb.dut.pixel_valid),
    .pixel_line_start  (focus_est_tb.dut.pixel_line_start),
    .pixel_patch_start (focus_est_tb.dut.pixel_patch_start),
    .beat_valid        (track_valid),
    .beat_index        (track_index),
    .beat_line         (track_line),
    .beat_patch        (track_patch),
    .patch_abort       (track_abort),
    .patch_done        (track_done),
    .done_patch        (track_done_patch)
  );

  int tracker_mismatches;

  always @(negedge focus_est_tb.dut.core_clk) begin
    if (focus_est_tb.dut.core_reset_n === 1'b1
        && (track_valid !== focus_est_tb.dut.beat_valid || track_abort !== focus_est_tb.dut.patch_abort
            || (track_valid === 1'b1 && (track_index !== focus_est_tb.dut.beat_index
                                         || track_line !== focus_est_tb.dut.beat_line)))) begin
      if (tracker_mismatches < 10)
        $display("ERROR at %0t: tracking and pixel front disagree on the beat", $time);
      tracker_mismatches++;
    end
  end

  // ===========================================================================
  // Enable count of each plane
  // ===========================================================================

  enable_count #(.NAME("plane 0")) u_count_0 (
    .clk             (focus_est_tb.dut.core_clk),
    .rst_n           (focus_est_tb.dut.core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (focus_est_tb.dut.u_plane_0.u_line.u_lb0.u_macro.A_CLK),
    .write_enable_0  (focus_est_tb.dut.u_plane_0.u_line.u_lb0.u_macro.A_MEN),
    .write_address_0 (focus_est_tb.dut.u_plane_0.u_line.u_lb0.u_macro.A_ADDR),
    .read_enable_0   (focus_est_tb.dut.u_plane_0.u_line.u_lb0.u_macro.B_MEN),
    .read_address_0  (focus_est_tb.dut.u_plane_0.u_line.u_lb0.u_macro.B_ADDR),
    .clock_1         (focus_est_tb.dut.u_plane_0.u_line.u_lb1.u_macro.A_CLK),
    .write_enable_1  (focus_est_tb.dut.u_plane_0.u_line.u_lb1.u_macro.A_MEN),
    .write_address_1 (focus_est_tb.dut.u_plane_0.u_line.u_lb1.u_macro.A_ADDR),
    .read_enable_1   (focus_est_tb.dut.u_plane_0.u_line.u_lb1.u_macro.B_MEN),
    .read_address_1  (focus_est_tb.dut.u_plane_0.u_line.u_lb1.u_macro.B_ADDR)
  );

  enable_count #(.NAME("plane 1")) u_count_1 (
    .clk             (focus_est_tb.dut.core_clk),
    .rst_n           (focus_est_tb.dut.core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (focus_est_tb.dut.u_plane_1.u_line.u_lb0.u_macro.A_CLK),
    .write_enable_0  (focus_est_tb.dut.u_plane_1.u_line.u_lb0.u_macro.A_MEN),
    .write_address_0 (focus_est_tb.dut.u_plane_1.u_line.u_lb0.u_macro.A_ADDR),
    .read_enable_0   (focus_est_tb.dut.u_plane_1.u_line.u_lb0.u_macro.B_MEN),
    .read_address_0  (focus_est_tb.dut.u_plane_1.u_line.u_lb0.u_macro.B_ADDR),
    .clock_1         (focus_est_tb.dut.u_plane_1.u_line.u_lb1.u_macro.A_CLK),
    .write_enable_1  (focus_est_tb.dut.u_plane_1.u_line.u_lb1.u_macro.A_MEN),
    .write_address_1 (focus_est_tb.dut.u_plane_1.u_line.u_lb1.u_macro.A_ADDR),
    .read_enable_1   (focus_est_tb.dut.u_plane_1.u_line.u_lb1.u_macro.B_MEN),
    .read_address_1  (focus_est_tb.dut.u_plane_1.u_line.u_lb1.u_macro.B_ADDR)
  );

  enable_count #(.NAME("plane 2")) u_count_2 (
    .clk             (focus_est_tb.dut.core_clk),
    .rst_n           (focus_est_tb.dut.core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (focus_est_tb.dut.u_plane_2.u_line.u_lb0.u_macro.A_CLK),
    .write_enable_0  (focus_est_tb.dut.u_plane_2.u_line.u_lb0.u_macro.A_MEN),
    .write_address_0 (focus_est_tb.dut.u_plane_2.u_line.u_lb0.u_macro.A_ADDR),
    .read_enable_0   (focus_est_tb.dut.u_plane_2.u_line.u_lb0.u_macro.B_MEN),
    .read_address_0  (focus_est_tb.dut.u_plane_2.u_line.u_lb0.u_macro.B_ADDR),
    .clock_1         (focus_est_tb.dut.u_plane_2.u_line.u_lb1.u_macro.A_CLK),
    .write_enable_1  (focus_est_tb.dut.u_plane_2.u_line.u_lb1.u_macro.A_MEN),
    .write_address_1 (focus_est_tb.dut.u_plane_2.u_line.u_lb1.u_macro.A_ADDR),
    .read_enable_1   (focus_est_tb.dut.u_plane_2.u_line.u_lb1.u_macro.B_MEN),
    .read_address_1  (focus_est_tb.dut.u_plane_2.u_line.u_lb1.u_macro.B_ADDR)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // The locked testbench ends the run with $finish, so the verdict is given here
  final begin
    int faults;
    $display("patches started %0d, complete %0d, aborts %0d; tracking mismatches %0d",
             u_tracker.patches_started, u_tracker.patches_complete, u_tracker.aborts, tracker_mismatches);
    faults = tracker_mismatches + u_count_0.report() + u_count_1.report() + u_count_2.report();
    if (focus_est_tb.error_count != 0) $display("ERROR the testbench counted %0d errors", focus_est_tb.error_count);
    if (faults == 0 && focus_est_tb.error_count == 0) begin
      $display("PASS line buffer enables");
    end else begin
      $error("line buffer enables failed");
      $display("FAIL line buffer enables: %0d count faults, %0d testbench errors", faults, focus_est_tb.error_count);
    end
  end

endmodule
