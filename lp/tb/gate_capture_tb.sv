`timescale 1ns / 1ps
// =============================================================================
// gate_capture_tb.sv : scan load, one capture clock and unload, twice
// =============================================================================

module gate_capture_tb;

  localparam int  CHAINS = 8;
  localparam int  LOADS  = 2;
  localparam real PERIOD = 40.0;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic clock   = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0]  tag_data;
  logic        tag_valid;
  logic        tag_last;
  logic [17:0] z_command;
  logic        z_valid;

  always #(PERIOD / 2.0) clock = ~clock;

  // Both clocks share one waveform, so flops of the motion clock capture on the same edge
  focus_est dut (
    .core_clk          (clock),
    .motion_clk        (clock),
    .core_rst_n        (1'b1),
    .motion_rst_n      (1'b1),
    .scan_en           (scan_en),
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
  // Patterns
  // ===========================================================================

  string case_name [LOADS] = '{"hold", "load"};
  string pattern   [LOADS][CHAINS];
  string unloaded  [LOADS][CHAINS];
  int    length    [CHAINS];
  int    longest = 0;

  // One line a chain: chain, length, then the bits of each load, position 0 first
  task automatic read_patterns();
    string path;
    int    file;
    if (!$value$plusargs("patterns=%s", path)) begin
      $display("CAPTURE ERROR no pattern file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CAPTURE ERROR cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      int    chain;
      string hold_bits;
      string load_bits;
      if ($fscanf(file, "%d %d %s %s", chain, length[i], hold_bits, load_bits) != 4 || chain != i ||
          hold_bits.len() != length[i] || load_bits.len() != length[i]) begin
        $display("CAPTURE ERROR pattern of chain %0d unreadable in %s", i, path);
        $finish;
      end
      pattern[0][i] = hold_bits;
      pattern[1][i] = load_bits;
      if (length[i] > longest) longest = length[i];
    end
    $fclose(file);
  endtask

  function automatic byte bit_char(logic value);
    if (value === 1'b1) return "1";
    if (value === 1'b0) return "0";
    return "x";
  endfunction

  // ===========================================================================
  // Load, capture and unload
  // ===========================================================================

  initial begin : scan
    read_patterns();
    for (int c = 0; c < LOADS; c++)
      for (int i = 0; i < CHAINS; i++) unloaded[c][i] = {length[i]{"-"}};

    // scan_in and scan_en change and scan_out is read at the falling edge.
    // Each pass unloads the previous load while it shifts in the next.
    @(negedge clock);
    for (int c = 0; c <= LOADS; c++) begin
      for (int j = 1; j <= longest; j++) begin
        for (int i = 0; i < CHAINS; i++) begin
          int position;
          if (c > 0 && j <= length[i]) unloaded[c - 1][i].putc(length[i] - j, bit_char(scan_out[i]));
          position = longest - j;
          scan_in[i] = (c < LOADS && position < length[i]) ? pattern[c][i].getc(position) == "1" : 1'b0;
        end
        @(negedge clock);
      end
      // One capture edge
      if (c < LOADS) begin
        scan_en = 1'b0;
        @(negedge clock);
        scan_en = 1'b1;
      end
    end

    for (int c = 0; c < LOADS; c++)
      for (int i = 0; i < CHAINS; i++)
        $display("CAPTURE UNLOAD %s %0d %s", case_name[c], i, unloaded[c][i]);
    $display("CAPTURE DONE");
    $finish;
  end

  initial begin : watchdog
    #(PERIOD * 20_000.0);
    $display("CAPTURE ERROR watchdog");
    $finish;
  end

endmodule
