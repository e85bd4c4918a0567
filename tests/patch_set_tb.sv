// =============================================================================
// patch_set_tb.sv : noise thresholds across back-to-back patches
// =============================================================================

`timescale 1ns/1ps

module patch_set_tb;

  import focus_model::*;

  // ===========================================================================
  // Options and clocks
  // ===========================================================================

  localparam real         MOTION_PERIOD   = 20.0;
  localparam real         MOTION_PHASE    = 3.1;
  localparam real         DRIVE_DELAY     = 1.0;
  localparam real         EDGE_MARGIN     = 0.3;
  localparam int          CLEAR_EDGES     = 270;
  localparam int          LATENCY_LIMIT   = 96;
  localparam int          FAILURE_LIMIT   = 8;
  localparam int          DRAIN_CYCLES    = 3000;
  localparam int          WATCHDOG_CYCLES = 120000;
  localparam int          DIRECTED        = 5;
  localparam int          RANDOM_PATCHES  = 4;
  localparam int          PATCHES         = DIRECTED + RANDOM_PATCHES;
  localparam logic [31:0] NOISE_MAX       = 32'h03FF_FFFF;

  int  seed        = 1;
  real core_period = 7.299;
  real core_high;
  real core_low;

  logic core_clk         = 1'b0;
  logic motion_clk       = 1'b0;
  real  last_motion_edge = 0.0;
  real  last_motion_rise = 0.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_rst_n;
  logic        motion_rst_n;
  logic [95:0] pixel_data        = '0;
  logic        pixel_valid       = 1'b0;
  logic        pixel_line_start  = 1'b0;
  logic        pixel_patch_start = 1'b0;
  logic        tag_ready         = 1'b1;
  logic [7:0]  tag_data;
  logic        tag_valid;
  logic        tag_last;
  logic [17:0] z_command;
  logic        z_valid;
  logic [7:0]  scan_out;

  focus_est dut (
    .core_clk          (core_clk),
    .motion_clk        (motion_clk),
    .core_rst_n        (core_rst_n),
    .motion_rst_n      (motion_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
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
  // Reporting
  // ===========================================================================

  focus_reference expected = new();
  longint         cycle = 0;
  int             failures = 0;
  int             patches_sent = 0;
  int             records_checked = 0;
  int             commands_checked = 0;
  bit             model_on = 1'b0;

  function automatic void summary();
    $display("patches %0d, records checked %0d, commands checked %0d, failures %0d",
             patches_sent, records_checked, commands_checked, failures);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= FAILURE_LIMIT) begin
      summary();
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A local generator keeps the stimulus of a seed the same in every simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // The period is read here, so that no edge comes before it is known
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(MOTION_PHASE);
    forever begin
      motion_clk = ~motion_clk;
      #(MOTION_PERIOD / 2.0);
    end
  end

  always @(posedge motion_clk or negedge motion_clk) last_motion_edge = $realtime;
  always @(posedge motion_clk) last_motion_rise = $realtime;

  // A quarter period after a core edge, and clear of both motion edges
  task automatic quiet_point();
    do begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end while ($realtime - last_motion_edge < EDGE_MARGIN
               || last_motion_edge + MOTION_PERIOD / 2.0 - $realtime < EDGE_MARGIN);
  endtask

  task automatic step();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // ===========================================================================
  // Pixel bus
  // ===========================================================================

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      step();
      pixel_valid       = 1'b0;
      pixel_data[31:0]  = next_random();
      pixel_data[63:32] = next_random();
      pixel_data[95:64] = next_random();
      pixel_line_start  = next_random() % 2;
      pixel_patch_start = next_random() % 2;
    end
  endtask

  task automatic drive_beat(logic [95:0] data, bit line_start, bit patch_start);
    step();
    pixel_valid       = 1'b1;
    pixel_data        = data;
    pixel_line_start  = line_start;
    pixel_patch_start = patch_start;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    drive_beat(make_packet(OP_WRITE, address, data), 1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Images
  // ===========================================================================

  byte unsigned image [PLANES][LINES][COLUMNS];

  // Variable bounds keep the compiler from unrolling the image loops
  int line_count   = LINES;
  int column_count = COLUMNS;
  int first_corner = 1012;

  // Flat background, texture in some segments below 30, and one texture
  // shared by the planes in lines 13 to 15 of segment 31. Only the last beat
  // of line 15 differs between planes, plane 1 sharpest, so the vertex of
  // segment 31 rests on the four windows that see that beat.
  function automatic void make_image(bit directed);
    int level [PLANES];
    int amplitude [PLANES];
    int last [PLANES];
    int shared;
    int pixel;
    int swing;
    if (directed) begin
      shared = 30;
      level  = '{80, 120, 100};
      last   = '{40, 120, 70};
    end else begin
      shared = pick(0, 40);
      foreach (level[p]) level[p] = pick(shared, 255 - shared);
      foreach (last[p]) last[p] = (p == 1) ? pick(100, 255) : pick(0, 60);
    end

    for (int p = 0; p < PLANES; p++)
      for (int r = 0; r < line_count; r++)
        for (int c = 0; c < column_count; c++)
          image[p][r][c] = 8'(level[p]);

    if (!directed)
      for (int s = 0; s < column_count / 32 - 2; s++) begin
        if (pick(0, 3) != 0) continue;
        foreach (amplitude[p]) amplitude[p] = pick(0, 90);
        for (int r = 0; r < line_count; r++)
          for (int c = 32 * s; c < 32 * s + 32; c++) begin
            swing = pick(-100, 100);
            for (int p = 0; p < PLANES; p++) begin
              pixel = level[p] + swing * amplitude[p] / 100;
              image[p][r][c] = 8'((pixel < 0) ? 0 : (pixel > 255) ? 255 : pixel);
            end
          end
      end

    for (int r = 13; r < line_count; r++)
      for (int c = first_corner; c < column_count; c++) begin
        if (directed) swing = ((r + c / 2) % 2 == 0) ? 100 : -100;
        else if (r == LINES - 1 && c >= COLUMNS - 4) swing = pick(0, 1) ? 100 : -100;
        else swing = pick(-100, 100);
        for (int p = 0; p < PLANES; p++) begin
          amplitude[p] = (r == LINES - 1 && c >= COLUMNS - 4) ? last[p] : shared;
          pixel = level[p] + swing * amplitude[p] / 100;
          image[p][r][c] = 8'((pixel < 0) ? 0 : (pixel > 255) ? 255 : pixel);
        end
      end
  endfunction

  function automatic logic [95:0] image_beat(int line, int index);
    logic [95:0] data;
    for (int p = 0; p < PLANES; p++)
      for (int k = 0; k < 4; k++)
        data[32 * p + 8 * k +: 8] = image[p][line][4 * index + k];
    return data;
  endfunction

  // ===========================================================================
  // Preview of segment 31
  // ===========================================================================

  // Segment 31 of the image with the windows of the last beat of line 15
  // under the thresholds in last_noise, and every other window under the set
  function automatic void preview_corner(patch_set set, logic [31:0] last_noise,
                                         output int error, output int confidence);
    int metric [PLANES];
    int p9 [3][3];
    int gx;
    int gy;
    int tenengrad;
    int laplacian;
    int horizontal;
    int vertical;
    int limit_t;
    int limit_l;
    longint sum_t;
    longint sum_l;
    for (int p = 0; p < PLANES; p++) begin
      sum_t = 0;
      sum_l = 0;
      for (int r = 1; r < line_count - 1; r++)
        for (int c = 32 * (SEGMENTS - 1); c < column_count - 1; c++) begin
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++)
              p9[i][j] = int'(image[p][r - 1 + i][c - 1 + j]);
          gx = (p9[0][2] + 2 * p9[1][2] + p9[2][2]) - (p9[0][0] + 2 * p9[1][0] + p9[2][0]);
          gy = (p9[2][0] + 2 * p9[2][1] + p9[2][2]) - (p9[0][0] + 2 * p9[0][1] + p9[0][2]);
          tenengrad  = gx * gx + gy * gy;
          horizontal = 2 * p9[1][1] - p9[1][0] - p9[1][2];
          vertical   = 2 * p9[1][1] - p9[0][1] - p9[2][1];
          laplacian  = ((horizontal < 0) ? -horizontal : horizontal)
                     + ((vertical < 0) ? -vertical : vertical);
          limit_t = set.noise_tenengrad();
          limit_l = set.noise_laplacian();
          if (r == LINES - 2 && c >= COLUMNS - 5) begin
            limit_t = int'(last_noise[15:0]);
            limit_l = int'(last_noise[25:16]);
          end
          if ((tenengrad >> 5) >= limit_t) sum_t += tenengrad;
          if (laplacian >= limit_l) sum_l += laplacian;
        end
      metric[p] = plane_metric(sum_t, sum_l, set);
    end
    segment_fit(metric[0], metric[1], metric[2], set, error, confidence);
  endfunction

  // The image is kept only if segment 31 has a vertex with its own thresholds
  // and none with the next patch's thresholds in the last beat, or the reverse
  function automatic bit corner_sensitive(patch_set set, logic [31:0] next_noise);
    int own_error;
    int own_confidence;
    int crossed_error;
    int crossed_confidence;
    preview_corner(set, set.noise, own_error, own_confidence);
    preview_corner(set, next_noise, crossed_error, crossed_confidence);
    return (own_confidence > 0) != (crossed_confidence > 0);
  endfunction

  // ===========================================================================
  // Patch sets
  // ===========================================================================

  patch_set    base_set;
  logic [31:0] noise [PATCHES + 1];
  int          write_line [PATCHES];

  function automatic logic [31:0] random_noise(bit high);
    logic [15:0] tenengrad;
    logic [9:0]  laplacian;
    tenengrad = high ? 16'(pick(40000, 65535)) : 16'(pick(0, 1500));
    laplacian = high ? 10'(pick(700, 1023)) : 10'(pick(0, 60));
    return {6'b0, laplacian, tenengrad};
  endfunction

  function automatic void choose_sets();
    int weight_t;
    int weight_l;
    int error_gain;
    int swath_gain;
    weight_t   = pick(96, 255);
    weight_l   = pick(96, 255);
    error_gain = pick(128, 384);
    swath_gain = pick(0, 64);
    base_set            = new();
    base_set.weights    = 32'(weight_l * 256 + weight_t);
    base_set.curvature  = 32'(pick(1, 40));
    base_set.confidence = 32'h0001_0000 | 32'(pick(0, 3));
    base_set.gains      = 32'(swath_gain * 65536 + error_gain);
    base_set.z_base     = 32'(pick(32'h1_0000, 32'h3_0000));

    noise[0] = 32'h0;
    for (int i = 1; i < DIRECTED; i++) noise[i] = (i % 2) ? NOISE_MAX : 32'h0;
    for (int i = DIRECTED; i <= PATCHES; i++) noise[i] = random_noise(i % 2);

    foreach (write_line[i]) write_line[i] = pick(0, 14);
    write_line[0] = 14;
    write_line[1] = 0;
    write_line[2] = 7;
    write_line[3] = 2;
  endfunction

  function automatic void prepare_image(int patch);
    patch_set set;
    set       = base_set.copy();
    set.noise = noise[patch];
    for (int attempt = 0; attempt < 40; attempt++) begin
      make_image(patch < DIRECTED);
      if (corner_sensitive(set, noise[patch + 1])) return;
      if (patch < DIRECTED) break;
    end
    fail($sformatf("no image of patch %0d turns segment 31 on the last beat of line 15", patch + 1));
  endfunction

  // ===========================================================================
  // Tag stream and z command
  // ===========================================================================

  logic [47:0] record_bytes;
  int          record_count = 0;

  function automatic string describe(logic [47:0] bytes);
    return $sformatf("segment %0d tile %0d confidence %0d error %0d", bytes[44:40],
                     {bytes[32], bytes[31:24]}, bytes[23:16], $signed(bytes[15:0]));
  endfunction

  function automatic void take_record(logic [47:0] bytes);
    record_t head;
    if (bytes[47:40] == RESPONSE_HEAD) begin
      fail($sformatf("read response %012h was not asked for", bytes));
      return;
    end
    if (expected.records.size() == 0) begin
      fail($sformatf("record %012h was not expected (%s)", bytes, describe(bytes)));
      return;
    end
    head = expected.records.pop_front();
    records_checked++;
    if (bytes !== head.bytes)
      fail($sformatf("patch %0d segment %0d: record %s, expected %s", head.patch, head.segment,
                     describe(bytes), describe(head.bytes)));
  endfunction

  // Bytes are sampled at the falling edge, clear of the launching edge
  always @(negedge core_clk) begin
    if (model_on && core_rst_n === 1'b1) begin
      if ($isunknown(tag_valid)) fail("tag_valid is unknown");
      if (tag_valid === 1'b1 && tag_ready) begin
        record_bytes = {record_bytes[39:0], tag_data};
        record_count++;
        if (tag_last !== (record_count == 6))
          fail($sformatf("tag_last is %b on byte %0d of a record", tag_last, record_count - 1));
        if (record_count == 6 || tag_last === 1'b1) begin
          if (record_count == 6) take_record(record_bytes);
          record_count = 0;
        end
      end
    end
  end

  always @(negedge motion_clk) begin
    command_t head;
    real      latency;
    if (model_on && motion_rst_n === 1'b1 && z_valid !== 1'b0) begin
      if (z_valid !== 1'b1) begin
        fail("z_valid is unknown");
      end else if (expected.commands.size() == 0) begin
        fail($sformatf("z command %05h was not expected", z_command));
      end else begin
        head = expected.commands.pop_front();
        commands_checked++;
        latency = (last_motion_rise - head.end_time) / core_period;
        if (z_command !== head.z)
          fail($sformatf("patch %0d tile %0d: z command %05h, expected %05h (error %0d, weight %0d)",
                         head.patch, head.tile, z_command, head.z, head.error, head.weight));
        if (latency > real'(LATENCY_LIMIT))
          fail($sformatf("patch %0d: z command after %0.1f core cycles", head.patch, latency));
      end
    end
  end

  // ===========================================================================
  // Model of the block
  // ===========================================================================

  always @(posedge core_clk) begin
    cycle++;
    if (model_on && pixel_valid === 1'b1)
      expected.take_beat(pixel_data, pixel_line_start, pixel_patch_start, cycle, $realtime);
  end

  initial begin
    @(posedge core_clk);
    #(WATCHDOG_CYCLES * core_period);
    fail("watchdog expired");
    summary();
    $finish;
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic send_configuration();
    int first_tile;
    bit down;
    write_register(REG_WEIGHTS, base_set.weights);
    write_register(REG_CURVATURE_MIN, base_set.curvature);
    write_register(REG_CONFIDENCE, base_set.confidence);
    write_register(REG_GAINS, base_set.gains);
    write_register(REG_Z_BASE, base_set.z_base);
    write_register(REG_NOISE, noise[0]);
    first_tile = pick(0, 511);
    down       = pick(0, 1);
    drive_beat(make_packet(OP_SWATH, 8'h00, swath_data(first_tile, down)), 1'b0, 1'b0);
    drive_idle(pick(1, 20));
  endtask

  // Line 15 ends with no idle cycle, so the next patch start follows its last beat
  task automatic send_patch(int patch);
    prepare_image(patch);
    patches_sent++;
    for (int line = 0; line < line_count; line++) begin
      for (int index = 0; index < column_count / 4; index++)
        drive_beat(image_beat(line, index), index == 0, line == 0 && index == 0);
      if (line == LINES - 1) break;
      if (line == write_line[patch] && patch + 1 < PATCHES) begin
        drive_idle(pick(0, 1));
        write_register(REG_NOISE, noise[patch + 1]);
      end
      drive_idle((patch < DIRECTED) ? 0 : pick(0, 2));
    end
  endtask

  initial begin
    int drained;
    // The resets start unknown and fall here, because the asynchronous
    // reset of the design acts only on an edge of its input
    core_rst_n   = 1'b0;
    motion_rst_n = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(next_random());
    choose_sets();

    // Resets
    #(120.0);
    quiet_point();
    motion_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    quiet_point();
    core_rst_n = 1'b1;
    repeat (CLEAR_EDGES) @(posedge core_clk);
    model_on = 1'b1;

    // Back-to-back patches
    send_configuration();
    for (int patch = 0; patch < PATCHES; patch++) send_patch(patch);

    drained = 0;
    while ((expected.records.size() > 0 || expected.commands.size() > 0) && drained < DRAIN_CYCLES) begin
      drive_idle(1);
      drained++;
    end
    drive_idle(50);

    foreach (expected.records[i])
      fail($sformatf("patch %0d segment %0d: record %s never came", expected.records[i].patch,
                     expected.records[i].segment, describe(expected.records[i].bytes)));
    foreach (expected.commands[i])
      fail($sformatf("patch %0d: z command %05h never came", expected.commands[i].patch,
                     expected.commands[i].z));
    if (records_checked != SEGMENTS * PATCHES || commands_checked != PATCHES)
      fail($sformatf("%0d records and %0d commands checked, %0d and %0d due", records_checked,
                     commands_checked, SEGMENTS * PATCHES, PATCHES));

    summary();
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
