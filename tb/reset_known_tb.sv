`timescale 1ns / 1ps
// =============================================================================
// reset_known_tb.sv : control outputs known from reset onward
// =============================================================================

module reset_known_tb;

  localparam real CORE_PERIOD   = 7.299;
  localparam real MOTION_PERIOD = 20.0;
  localparam real MOTION_PHASE  = 3.1;
  localparam real RESET_START   = 31.0;
  localparam real RESET_LENGTH  = 80.0;
  localparam int  IDLE_CYCLES   = 300;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic core_clk   = 1'b0;
  logic motion_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(MOTION_PHASE);
    forever #(MOTION_PERIOD / 2.0) motion_clk = ~motion_clk;
  end

  // Every input starts unknown
  logic        core_rst_n        = 1'bx;
  logic        motion_rst_n      = 1'bx;
  logic        scan_en           = 1'bx;
  logic        test_mode         = 1'bx;
  logic [7:0]  scan_in           = 'x;
  logic [95:0] pixel_data        = 'x;
  logic        pixel_valid       = 1'bx;
  logic        pixel_line_start  = 1'bx;
  logic        pixel_patch_start = 1'bx;
  logic        tag_ready         = 1'bx;
  logic [7:0]  scan_out;
  logic [7:0]  tag_data;
  logic        tag_valid;
  logic        tag_last;
  logic [17:0] z_command;
  logic        z_valid;

  focus_est dut (
    .core_clk          (core_clk),
    .motion_clk        (motion_clk),
    .core_rst_n        (core_rst_n),
    .motion_rst_n      (motion_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .pixel_data        (pixel_data),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_patch_start (pixel_patch_start),
    .tag_data          (tag_data),
    .tag_valid         (tag_valid),
    .tag_last          (tag_last),
    .tag_ready         (tag_ready),
    .z_command         (z_command),
    .z_valid           (z_valid)
  );

  // ===========================================================================
  // Watch the control outputs
  // ===========================================================================

  localparam int OUTPUTS = 3;
  string names [OUTPUTS] = '{"tag_valid", "tag_last", "z_valid"};
  bit    watching = 1'b0;
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    responses = 0;

  function automatic void sample();
    logic [OUTPUTS-1:0] value;
    value = {z_valid, tag_last, tag_valid};
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]++;
      if ($isunknown(value[i])) begin
        if (unknown[i] == 0) first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endfunction

  always @(posedge core_clk or posedge motion_clk or tag_valid or tag_last or z_valid)
    if (watching) sample();

  always @(posedge core_clk)
    if (tag_valid === 1'b1 && tag_ready === 1'b1 && tag_last === 1'b1) responses++;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [95:0] packet(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [95:0] beat;
    beat = {16'hF0C5, opcode, address, data, 16'h0000, 16'h0000};
    beat[15:0] = beat[95:80] ^ beat[79:64] ^ beat[63:48] ^ beat[47:32] ^ beat[31:16] ^ 16'h5A5A;
    return beat;
  endfunction

  // Inputs change one nanosecond after the core edge
  task automatic send(logic [95:0] beat, int gap);
    @(posedge core_clk);
    #1.0;
    pixel_data  = beat;
    pixel_valid = 1'b1;
    @(posedge core_clk);
    #1.0;
    pixel_data  = '0;
    pixel_valid = 1'b0;
    core_cycles(gap);
  endtask

  // The east neighbor takes bytes three cycles in five
  initial begin
    static int phase = 0;
    wait (watching);
    forever begin
      @(posedge core_clk);
      #1.0;
      tag_ready = (phase < 3);
      phase = (phase + 1) % 5;
    end
  end

  // The design's own assertions judge an unknown state as false, so they wait for the reset
  initial begin : run
    $assertoff(0, dut);
    #(RESET_START);
    core_rst_n        = 1'b0;
    motion_rst_n      = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    pixel_data        = '0;
    pixel_valid       = 1'b0;
    pixel_line_start  = 1'b0;
    pixel_patch_start = 1'b0;
    tag_ready         = 1'b0;
    #0.1;
    $asserton(0, dut);

    // Outputs are judged once the shortest legal reset has passed
    #(RESET_LENGTH - 0.1);
    watching     = 1'b1;
    core_rst_n   = 1'b1;
    motion_rst_n = 1'b1;

    core_cycles(IDLE_CYCLES);
    send(packet(8'h01, 8'h10, 32'h0005_0003), 3);
    send(packet(8'h01, 8'h14, 32'h0040_0100), 0);
    send(packet(8'h02, 8'h00, 32'h0), 12);
    send(packet(8'h02, 8'h00, 32'h0) ^ 96'h1, 2);
    send(packet(8'h02, 8'h01, 32'h0), 12);
    send(packet(8'h03, 8'h00, 32'h0000_0005), 4);
    send(packet(8'h01, 8'h20, 32'h0000_0005), 1);
    send(packet(8'h02, 8'h21, 32'h0), 30);
    send(packet(8'h02, 8'h11, 32'h0), 12);
    core_cycles(IDLE_CYCLES);

    for (int i = 0; i < OUTPUTS; i++)
      $display("RESET OUTPUT %s samples %0d unknown %0d first_unknown_ns %0.1f",
               names[i], samples[i], unknown[i], unknown[i] ? first_unknown[i] : -1.0);
    $display("RESET RESPONSES %0d", responses);
    $display("RESET DONE");
    $finish;
  end

  initial begin : watchdog
    #1_000_000.0;
    $display("RESET ERROR watchdog");
    $finish;
  end

endmodule
