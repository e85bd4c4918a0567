`timescale 1ns / 1ps
// =============================================================================
// scan_shift_tb.sv : shift a marked pattern through every scan chain
// =============================================================================

module scan_shift_tb;

  localparam int   CHAINS      = 8;
  localparam int   MARKER_BITS = 16;
  localparam int   TAIL_BITS   = 48;
  localparam real  PERIOD      = 40.0;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0]  tag_data;
  logic        tag_valid;
  logic        tag_last;
  logic [17:0] z_command;
  logic        z_valid;

  always #(PERIOD / 2.0) clock = ~clock;

  // Both clocks share one waveform, which is harmless because no chain holds flops of both
  focus_est dut (
    .core_clk          (clock),
    .motion_clk        (clock),
    .core_rst_n        (1'b1),
    .motion_rst_n      (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .pixel_data        (96'b0),
    .pixel_valid       (1'b0),
    .pixel_line_start  (1'b0),
    .pixel_patch_start (1'b0),
    .tag_data          (tag_data),
    .tag_valid         (tag_valid),
    .tag_last          (tag_last),
    .tag_ready         (1'b0),
    .z_command         (z_command),
    .z_valid           (z_valid)
  );

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // A marker of its own for each chain leads, so that a short, long or crossed chain shows, and 0011 follows
  function automatic logic pattern_bit(int chain, int k);
    logic [MARKER_BITS-1:0] marker;
    marker = 16'hE4B2 ^ {chain[3:0], 4'b0, chain[3:0], 4'b0};
    if (k < MARKER_BITS) return marker[MARKER_BITS-1-k];
    return ((k - MARKER_BITS) % 4) >= 2;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int length [CHAINS];
  int longest = 0;
  logic captured [CHAINS][$];

  initial begin : shift
    int cycles;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SCAN ERROR no length for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) longest = length[i];
    end
    cycles = longest + MARKER_BITS + TAIL_BITS;

    // scan_in changes and scan_out is read at the falling edge, away from the shifting edge
    for (int j = 1; j <= cycles; j++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (j > 1) captured[i].push_back(scan_out[i]);
        scan_in[i] = pattern_bit(i, j - 1);
      end
    end
    @(negedge clock);
    for (int i = 0; i < CHAINS; i++) captured[i].push_back(scan_out[i]);

    // captured[i][j-1] holds scan_out after shifting edge j
    for (int i = 0; i < CHAINS; i++) begin
      int measured;
      int checked;
      int mismatches;
      measured = -1;
      for (int j = 1; j + MARKER_BITS - 1 <= cycles && measured < 0; j++) begin
        bit found;
        found = 1'b1;
        for (int k = 0; k < MARKER_BITS; k++)
          if (captured[i][j - 1 + k] !== pattern_bit(i, k)) found = 1'b0;
        if (found) measured = j;
      end
      checked = 0;
      mismatches = 0;
      for (int j = length[i]; j <= cycles; j++) begin
        checked++;
        if (captured[i][j - 1] !== pattern_bit(i, j - length[i])) mismatches++;
      end
      $display("SCAN CHAIN %0d length %0d measured %0d checked %0d mismatches %0d",
               i, length[i], measured, checked, mismatches);
    end
    $display("SCAN DONE");
    $finish;
  end

  initial begin : watchdog
    #(PERIOD * 20_000.0);
    $display("SCAN ERROR watchdog");
    $finish;
  end

endmodule
