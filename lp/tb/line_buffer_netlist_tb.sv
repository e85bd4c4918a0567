// =============================================================================
// line_buffer_netlist_tb.sv : line buffer macro enables of a final netlist
// =============================================================================

`timescale 1ns / 1ps

module line_buffer_netlist_tb;

  // Function mode releases the core reset through two flip-flops, and test_mode
  // bypasses them. The memory clear then takes 258 edges.
  localparam int SYNC_EDGES  = 2;
  localparam int CLEAR_EDGES = 258;

  focus_est_tb focus_est_tb ();

  logic core_clk;
  logic core_rst_n;
  logic test_mode;

  assign core_clk   = focus_est_tb.dut.core_clk;
  assign core_rst_n = focus_est_tb.dut.core_rst_n;
  assign test_mode  = focus_est_tb.dut.test_mode;

  // ===========================================================================
  // Core reset and memory clear from the ports
  // ===========================================================================

  // The tracker takes both from the ports and not from the netlist's flip-flops,
  // whose outputs change within the time step of the edge that the tracker
  // samples. The flip-flops are compared with them half a cycle later.
  int   release_edges;
  int   sync_edges;
  logic core_reset_n;
  logic clear_done;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 0;
    end else if (release_edges < SYNC_EDGES + CLEAR_EDGES) begin
      release_edges <= release_edges + 1;
    end
  end

  assign sync_edges   = (test_mode === 1'b1) ? 0 : SYNC_EDGES;
  assign core_reset_n = core_rst_n === 1'b1 && release_edges >= sync_edges;
  assign clear_done   = core_reset_n && release_edges >= sync_edges + CLEAR_EDGES;

  // ===========================================================================
  // Own tracking from the pixel port
  // ===========================================================================

  logic       track_valid;
  logic [7:0] track_index;
  logic [3:0] track_line;
  int         track_patch;
  logic       track_abort;
  logic       track_done;
  int         track_done_patch;

  line_tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .clear_done        (clear_done),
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

  // ===========================================================================
  // Comparison with the netlist's registers
  // ===========================================================================

  // Register outputs keep their RTL names in the netlist
  logic       netlist_reset_n;
  logic       netlist_clear_done;
  logic       front_valid;
  logic       front_abort;
  logic [7:0] front_index;
  logic [3:0] front_line;

  assign netlist_reset_n    = focus_est_tb.dut.\u_core_reset.second_stage ;
  assign netlist_clear_done = focus_est_tb.dut.\u_pred.clear_done ;
  assign front_valid        = focus_est_tb.dut.\u_front.beat_valid ;
  assign front_abort        = focus_est_tb.dut.\u_front.patch_abort ;
  assign front_index = {focus_est_tb.dut.\u_front.beat_index[7] , focus_est_tb.dut.\u_front.beat_index[6] ,
                        focus_est_tb.dut.\u_front.beat_index[5] , focus_est_tb.dut.\u_front.beat_index[4] ,
                        focus_est_tb.dut.\u_front.beat_index[3] , focus_est_tb.dut.\u_front.beat_index[2] ,
                        focus_est_tb.dut.\u_front.beat_index[1] , focus_est_tb.dut.\u_front.beat_index[0] };
  assign front_line  = {focus_est_tb.dut.\u_front.beat_line[3] , focus_est_tb.dut.\u_front.beat_line[2] ,
                        focus_est_tb.dut.\u_front.beat_line[1] , focus_est_tb.dut.\u_front.beat_line[0] };

  bit reset_seen;
  int reset_mismatches;
  int clear_mismatches;
  int tracker_mismatches;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen = 1;
    if (reset_seen && test_mode === 1'b0 && netlist_reset_n !== core_reset_n) begin
      if (reset_mismatches < 10)
        $display("ERROR at %0t: core reset %b in the netlist, %b from the ports", $time, netlist_reset_n,
                 core_reset_n);
      reset_mismatches++;
    end
    if (core_reset_n === 1'b1 && netlist_clear_done !== clear_done) begin
      if (clear_mismatches < 10)
        $display("ERROR at %0t: clear_done %b in the netlist, %b from the ports", $time, netlist_clear_done,
                 clear_done);
      clear_mismatches++;
    end
    if (core_reset_n === 1'b1
        && (track_valid !== front_valid || track_abort !== front_abort
            || (track_valid === 1'b1 && (track_index !== front_index || track_line !== front_line)))) begin
      if (tracker_mismatches < 10)
        $display("ERROR at %0t: tracking and pixel front disagree on the beat", $time);
      tracker_mismatches++;
    end
  end

  // ===========================================================================
  // Macro pins and enable count of each plane
  // ===========================================================================

  typedef struct {
    logic       clock;
    logic       write_enable;
    logic [7:0] write_address;
    logic       read_enable;
    logic [7:0] read_address;
  } macro_t;

  macro_t plane_0 [2];
  macro_t plane_1 [2];
  macro_t plane_2 [2];

  macro_pins #(.NAME("plane 0 u_lb0")) u_pins_0_0 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_0.u_line.u_lb0.u_macro .B_BIST_EN),
    .clock         (plane_0[0].clock),
    .write_enable  (plane_0[0].write_enable),
    .write_address (plane_0[0].write_address),
    .read_enable   (plane_0[0].read_enable),
    .read_address  (plane_0[0].read_address)
  );

  macro_pins #(.NAME("plane 0 u_lb1")) u_pins_0_1 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_0.u_line.u_lb1.u_macro .B_BIST_EN),
    .clock         (plane_0[1].clock),
    .write_enable  (plane_0[1].write_enable),
    .write_address (plane_0[1].write_address),
    .read_enable   (plane_0[1].read_enable),
    .read_address  (plane_0[1].read_address)
  );

  macro_pins #(.NAME("plane 1 u_lb0")) u_pins_1_0 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_1.u_line.u_lb0.u_macro .B_BIST_EN),
    .clock         (plane_1[0].clock),
    .write_enable  (plane_1[0].write_enable),
    .write_address (plane_1[0].write_address),
    .read_enable   (plane_1[0].read_enable),
    .read_address  (plane_1[0].read_address)
  );

  macro_pins #(.NAME("plane 1 u_lb1")) u_pins_1_1 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_1.u_line.u_lb1.u_macro .B_BIST_EN),
    .clock         (plane_1[1].clock),
    .write_enable  (plane_1[1].write_enable),
    .write_address (plane_1[1].write_address),
    .read_enable   (plane_1[1].read_enable),
    .read_address  (plane_1[1].read_address)
  );

  macro_pins #(.NAME("plane 2 u_lb0")) u_pins_2_0 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_2.u_line.u_lb0.u_macro .B_BIST_EN),
    .clock         (plane_2[0].clock),
    .write_enable  (plane_2[0].write_enable),
    .write_address (plane_2[0].write_address),
    .read_enable   (plane_2[0].read_enable),
    .read_address  (plane_2[0].read_address)
  );

  macro_pins #(.NAME("plane 2 u_lb1")) u_pins_2_1 (
    .sample_clk    (core_clk),
    .rst_n         (core_reset_n),
    .A_CLK         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_CLK),
    .A_MEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_MEN),
    .A_WEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_WEN),
    .A_REN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_REN),
    .A_ADDR        (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_ADDR),
    .A_BIST_EN     (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .A_BIST_EN),
    .B_CLK         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_CLK),
    .B_MEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_MEN),
    .B_WEN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_WEN),
    .B_REN         (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_REN),
    .B_ADDR        (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_ADDR),
    .B_BIST_EN     (focus_est_tb.dut.\u_plane_2.u_line.u_lb1.u_macro .B_BIST_EN),
    .clock         (plane_2[1].clock),
    .write_enable  (plane_2[1].write_enable),
    .write_address (plane_2[1].write_address),
    .read_enable   (plane_2[1].read_enable),
    .read_address  (plane_2[1].read_address)
  );

  enable_count #(.NAME("plane 0")) u_count_0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (plane_0[0].clock),
    .write_enable_0  (plane_0[0].write_enable),
    .write_address_0 (plane_0[0].write_address),
    .read_enable_0   (plane_0[0].read_enable),
    .read_address_0  (plane_0[0].read_address),
    .clock_1         (plane_0[1].clock),
    .write_enable_1  (plane_0[1].write_enable),
    .write_address_1 (plane_0[1].write_address),
    .read_enable_1   (plane_0[1].read_enable),
    .read_address_1  (plane_0[1].read_address)
  );

  enable_count #(.NAME("plane 1")) u_count_1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (plane_1[0].clock),
    .write_enable_0  (plane_1[0].write_enable),
    .write_address_0 (plane_1[0].write_address),
    .read_enable_0   (plane_1[0].read_enable),
    .read_address_0  (plane_1[0].read_address),
    .clock_1         (plane_1[1].clock),
    .write_enable_1  (plane_1[1].write_enable),
    .write_address_1 (plane_1[1].write_address),
    .read_enable_1   (plane_1[1].read_enable),
    .read_address_1  (plane_1[1].read_address)
  );

  enable_count #(.NAME("plane 2")) u_count_2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (plane_2[0].clock),
    .write_enable_0  (plane_2[0].write_enable),
    .write_address_0 (plane_2[0].write_address),
    .read_enable_0   (plane_2[0].read_enable),
    .read_address_0  (plane_2[0].read_address),
    .clock_1         (plane_2[1].clock),
    .write_enable_1  (plane_2[1].write_enable),
    .write_address_1 (plane_2[1].write_address),
    .read_enable_1   (plane_2[1].read_enable),
    .read_address_1  (plane_2[1].read_address)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // The locked testbench ends the run with $finish, so the verdict is given here
  final begin
    int faults;
    $display("patches started %0d, complete %0d, aborts %0d; tracking mismatches %0d", u_tracker.patches_started,
             u_tracker.patches_complete, u_tracker.aborts, tracker_mismatches);
    $display("core reset mismatches %0d, clear_done mismatches %0d", reset_mismatches, clear_mismatches);
    faults = tracker_mismatches + reset_mismatches + clear_mismatches;
    if (!reset_seen) begin
      $display("ERROR the core reset was never asserted");
      faults++;
    end
    faults += u_pins_0_0.report() + u_pins_0_1.report() + u_pins_1_0.report() + u_pins_1_1.report()
              + u_pins_2_0.report() + u_pins_2_1.report();
    faults += u_count_0.report() + u_count_1.report() + u_count_2.report();
    if (focus_est_tb.error_count != 0) $display("ERROR the testbench counted %0d errors", focus_est_tb.error_count);
    if (faults == 0 && focus_est_tb.error_count == 0) begin
      $display("PASS line buffer enables of the netlist");
    end else begin
      $error("line buffer enables of the netlist failed");
      $display("FAIL line buffer enables of the netlist: %0d count faults, %0d testbench errors", faults,
               focus_est_tb.error_count);
    end
  end

endmodule
