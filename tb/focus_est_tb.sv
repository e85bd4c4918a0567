// =============================================================================
// focus_est_tb.sv : self-checking testbench of the focus estimator
// =============================================================================

`timescale 1ns / 1ps

module focus_est_tb;

  import focus_model::*;

  // ===========================================================================
  // Run options and clocks
  // ===========================================================================

  localparam real MOTION_PERIOD = 20.0;
  localparam real RESET_MIN_NS  = 80.0;
  localparam real DRIVE_DELAY   = 1.0;
  localparam real LATENCY_LIMIT = 96.0;
  localparam longint NEVER      = 64'sh3FFF_FFFF_FFFF_FFFF;

  string test_name    = "workload";
  int    seed         = 1;
  bit    verbose      = 1'b0;
  real   core_period  = 7.299;
  real   motion_phase = 3.1;
  real   core_high;
  real   core_low;

  logic core_clk       = 1'b0;
  logic motion_clk     = 1'b0;
  bit   motion_running = 1'b1;

  task automatic run_core_clock();
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  endtask

  // A stopped motion clock stays low
  task automatic run_motion_clock();
    #(motion_phase);
    forever begin
      if (motion_running) motion_clk = 1'b1;
      #(MOTION_PERIOD / 2.0);
      motion_clk = 1'b0;
      #(MOTION_PERIOD / 2.0);
    end
  endtask

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_rst_n;
  logic        motion_rst_n;
  logic [95:0] pixel_data;
  logic        pixel_valid;
  logic        pixel_line_start;
  logic        pixel_patch_start;
  logic [7:0]  tag_data;
  logic        tag_valid;
  logic        tag_last;
  logic        tag_ready;
  logic [17:0] z_command;
  logic        z_valid;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  focus_est dut (
    .core_clk          (core_clk),
    .motion_clk        (motion_clk),
    .core_rst_n        (core_rst_n),
    .motion_rst_n      (motion_rst_n),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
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

  focus_reference ref_model;
  longint         cycle = 0;
  int             error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Reset and clock history
  // ===========================================================================

  typedef struct {
    longint start;
    longint stop;
    bit     excused;
  } window_t;

  window_t motion_resets [$];
  window_t motion_stops [$];
  longint  core_resets [$];
  int      core_reset_count = 0;
  int      release_edges = 0;
  bit      core_reset_acted = 0;
  bit      motion_reset_acted = 0;

  // Distance to the nearest clock edge
  function automatic real edge_distance(real t);
    real phase;
    real distance;
    real motion;
    phase    = t - $floor(t / core_period) * core_period;
    distance = phase;
    if (core_period - phase < distance) distance = core_period - phase;
    if ((phase > core_low ? phase - core_low : core_low - phase) < distance)
      distance = phase > core_low ? phase - core_low : core_low - phase;
    motion = t - motion_phase;
    motion = motion - $floor(motion / (MOTION_PERIOD / 2.0)) * (MOTION_PERIOD / 2.0);
    if (motion < distance) distance = motion;
    if (MOTION_PERIOD / 2.0 - motion < distance) distance = MOTION_PERIOD / 2.0 - motion;
    return distance;
  endfunction

  function automatic real safe_delay(real wanted, real length = RESET_MIN_NS);
    real delay;
    delay = (wanted < 0.0) ? 0.0 : wanted;
    while (edge_distance($realtime + delay) < 0.3 || edge_distance($realtime + delay + length) < 0.3)
      delay += 0.25;
    return delay;
  endfunction

  task automatic pulse_core_reset(real delay, real length = RESET_MIN_NS);
    #(delay);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_motion_reset(real delay, real length = RESET_MIN_NS);
    #(delay);
    motion_rst_n = 1'b0;
    #(length);
    motion_rst_n = 1'b1;
  endtask

  // Both resets at minimum length
  task automatic pulse_both_resets(real delay);
    real stagger;
    bit  core_first;
    stagger    = real'($urandom_range(0, 120)) / 4.0;
    core_first = 1'($urandom);
    delay      = safe_delay(delay, RESET_MIN_NS + stagger);
    if (edge_distance($realtime + delay + stagger) < 0.3
        || edge_distance($realtime + delay + stagger + RESET_MIN_NS) < 0.3)
      stagger += 0.5;
    fork
      pulse_core_reset(core_first ? delay : delay + stagger);
      pulse_motion_reset(core_first ? delay + stagger : delay);
    join
  endtask

  always @(negedge core_rst_n) begin
    if (ref_model != null) ref_model.reset();
    core_resets.push_back(cycle);
    core_reset_count++;
    clear_tag_monitor();
  end

  always @(negedge motion_rst_n) motion_resets.push_back('{cycle, NEVER, 1'b0});

  always @(posedge motion_rst_n)
    if (motion_resets.size() > 0) motion_resets[motion_resets.size() - 1].stop = cycle;

  task automatic stop_motion_clock();
    motion_running = 1'b0;
    motion_stops.push_back('{cycle, NEVER, 1'b0});
  endtask

  task automatic start_motion_clock();
    motion_running = 1'b1;
    motion_stops[motion_stops.size() - 1].stop = cycle;
  endtask

  // ===========================================================================
  // Pixel bus driver
  // ===========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;

  task automatic step();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Idle cycles with random markers
  task automatic drive_idle(int cycles = 1);
    repeat (cycles) begin
      step();
      pixel_valid       = 1'b0;
      pixel_data        = {$urandom, $urandom, $urandom};
      pixel_line_start  = 1'($urandom);
      pixel_patch_start = 1'($urandom);
    end
  endtask

  task automatic drive_beat(logic [95:0] data, bit line_start = 1'b0, bit patch_start = 1'b0);
    step();
    pixel_valid       = 1'b1;
    pixel_data        = data;
    pixel_line_start  = line_start;
    pixel_patch_start = patch_start;
  endtask

  initial begin : ready_driver
    tag_ready = 1'b1;
    forever begin
      step();
      case (ready_mode)
        READY_HIGH: tag_ready = 1'b1;
        READY_LOW:  tag_ready = 1'b0;
        default:    tag_ready = ($urandom_range(0, 99) < ready_percent);
      endcase
    end
  end

  // ===========================================================================
  // Images
  // ===========================================================================

  typedef enum int {IMAGE_TEXTURE, IMAGE_FLAT, IMAGE_STRIPES, IMAGE_CONVEX, IMAGE_WILD} image_kind_t;

  class patch_image;
    byte unsigned pixels [PLANES][LINES][COLUMNS];
    int           segments = SEGMENTS;

    // Each plane scales one random texture by its own contrast, which
    // follows a parabola in the plane position around the segment's focus.
    function void fill(image_kind_t kind, real focus, real tilt, real spread, int flat_percent);
      real gain [PLANES];
      real offset;
      real x;
      real shape;
      int  base;
      bit  flat [SEGMENTS];

      if (kind == IMAGE_FLAT || kind == IMAGE_STRIPES) begin
        for (int p = 0; p < PLANES; p++)
          for (int r = 0; r < LINES; r++)
            for (int c = 0; c < COLUMNS; c++)
              pixels[p][r][c] = (kind == IMAGE_FLAT) ? 8'(60 + 70 * p) : 8'(100 + (10 + 10 * p) * (c % 2));
        return;
      end

      foreach (flat[s]) flat[s] = 1'b0;
      for (int s = 0; s + 2 < SEGMENTS; s += 3)
        if ($urandom_range(0, 99) < flat_percent) begin
          flat[s]     = 1'b1;
          flat[s + 1] = 1'b1;
          flat[s + 2] = 1'b1;
        end

      // The bound is a variable, so the compiler does not unroll this loop.
      for (int s = 0; s < segments; s++) begin
        offset = focus + tilt * (real'(s) - 15.5) / 16.0 + (real'($urandom_range(0, 200)) - 100.0) / 500.0;
        for (int p = 0; p < PLANES; p++) begin
          x = real'(p - 1) - offset;
          case (kind)
            IMAGE_CONVEX: gain[p] = (p == 1) ? 60.0 : 240.0;
            IMAGE_WILD:   gain[p] = real'($urandom_range(0, 256));
            default: begin
              shape   = 1.0 - spread * x * x;
              gain[p] = (shape < 0.02) ? 35.0 : 250.0 * $sqrt(shape);
            end
          endcase
          if (flat[s]) gain[p] = 0.0;
        end
        for (int r = 0; r < LINES; r++)
          for (int c = 32 * s; c < 32 * s + 32; c++) begin
            base = int'($urandom_range(0, 255)) - 128;
            for (int p = 0; p < PLANES; p++)
              pixels[p][r][c] = 8'(128 + int'($floor(real'(base) * gain[p] / 256.0)));
          end
      end
    endfunction

    function logic [95:0] beat(int line, int index);
      logic [95:0] data;
      for (int p = 0; p < PLANES; p++)
        for (int k = 0; k < 4; k++)
          data[32 * p + 8 * k +: 8] = pixels[p][line][4 * index + k];
      return data;
    endfunction
  endclass

  patch_image image = new();

  task automatic make_image(image_kind_t kind, real focus = 0.0, real tilt = 0.0,
                            real spread = 0.08, int flat_percent = 0);
    image.fill(kind, focus, tilt, spread, flat_percent);
  endtask

  // Mostly positive focus errors, so that z stays clear of its lower clamp
  task automatic make_texture(int flat_percent = 10);
    image.fill(IMAGE_TEXTURE, real'($urandom_range(0, 180)) / 100.0 - 0.4,
               real'($urandom_range(0, 200)) / 100.0 - 1.0, 0.08, flat_percent);
  endtask

  // Beat that never passes as a packet
  function automatic logic [95:0] stray_beat();
    logic [95:0] data;
    data = {$urandom, $urandom, $urandom};
    if (data[95:80] == PACKET_KEY) data[95] = ~data[95];
    return data;
  endfunction

  // ===========================================================================
  // Lines, patches and packets
  // ===========================================================================

  task automatic send_line(int line, int first = 0, int last = BEATS - 1, bit line_start = 1'b1,
                           bit patch_start = 1'b0, int gap_percent = 0, int spacing = 0,
                           bit stop_on_reset = 1'b0);
    int resets;
    resets = core_reset_count;
    for (int b = first; b <= last; b++) begin
      if (stop_on_reset && core_reset_count != resets) return;
      if (gap_percent > 0 && b > first)
        while ($urandom_range(0, 99) < gap_percent) drive_idle(1);
      drive_beat(image.beat(line, b), line_start && b == 0, patch_start && b == 0);
      if (spacing > 0) drive_idle(spacing);
    end
  endtask

  task automatic send_lines(int first_line, int last_line, int gap_percent = 0, int blanking = 0);
    for (int r = first_line; r <= last_line; r++) begin
      send_line(r, 0, BEATS - 1, 1'b1, r == 0, gap_percent);
      if (blanking > 0 && r < last_line) drive_idle(blanking);
    end
  endtask

  task automatic send_patch(int gap_percent = 0, int blanking = 0);
    send_lines(0, LINES - 1, gap_percent, blanking);
  endtask

  task automatic send_packet(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                             logic [15:0] reserved = 16'h0);
    drive_beat(make_packet(opcode, address, data, reserved));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send_packet(OP_WRITE, address, data);
  endtask

  task automatic swath_start(int first_tile, bit down);
    send_packet(OP_SWATH, 8'h00, swath_data(first_tile, down));
  endtask

  typedef enum int {CORRUPT_KEY, CORRUPT_CHECK, CORRUPT_OPCODE} corruption_t;

  task automatic send_corrupt(corruption_t kind, logic [7:0] opcode, logic [7:0] address,
                              logic [31:0] data);
    logic [95:0] beat;
    beat = make_packet(opcode, address, data);
    case (kind)
      CORRUPT_KEY: begin
        beat[95:80] = 16'hF0C4;
        beat[15:0]  = packet_check(beat);
      end
      CORRUPT_CHECK: beat[15:0] = beat[15:0] ^ 16'h0100;
      default: begin
        beat[79:72] = 8'h04;
        beat[15:0]  = packet_check(beat);
      end
    endcase
    drive_beat(beat);
  endtask

  int          responses_seen = 0;
  logic [31:0] last_response;
  longint      last_response_cycle = 0;

  task automatic read_register(logic [7:0] address, output logic [31:0] data,
                               input logic [31:0] field = 32'h0);
    int seen;
    int waited;
    seen = responses_seen;
    send_packet(OP_READ, address, field);
    waited = 0;
    while (responses_seen == seen && waited < 3000) begin
      drive_idle(1);
      waited++;
    end
    if (responses_seen == seen) fail($sformatf("no response to the read of address %02h", address));
    data = last_response;
    drive_idle(2);
  endtask

  task automatic read_only(logic [7:0] address, logic [31:0] field = 32'h0);
    logic [31:0] data;
    read_register(address, data, field);
  endtask

  task automatic read_tile(int tile_number);
    write_register(REG_TILE_INDEX, 32'(tile_number));
    read_only(REG_TILE_LOW);
    read_only(REG_TILE_HIGH);
  endtask

  task automatic check_counters();
    for (int address = 1; address <= 6; address++)
      read_only(8'(address));
  endtask

  // Runs the patch in the image through a private copy of the reference
  // with the present registers, to find its weight and the median curvature
  task automatic preview_patch(output int weight, output int curvature);
    focus_reference preview;
    int             positive [$];
    drive_idle(2);
    preview            = new();
    preview.taps_count = ref_model.taps_count;
    preview.registers  = ref_model.registers.copy();
    for (int r = 0; r < LINES; r++)
      for (int b = 0; b < BEATS; b++)
        preview.take_beat(image.beat(r, b), b == 0, r == 0 && b == 0, 0, 0.0);
    weight = preview.last_weight;
    foreach (preview.curvatures[s])
      if (preview.curvatures[s] > 0) positive.push_back(preview.curvatures[s]);
    positive.sort();
    curvature = (positive.size() > 0) ? positive[positive.size() / 2] : 1;
  endtask

  // ===========================================================================
  // Patch set of the run
  // ===========================================================================

  logic [31:0] set_noise;
  logic [31:0] set_weights;
  logic [31:0] set_curvature;
  logic [31:0] set_confidence;
  logic [31:0] set_gains;
  logic [31:0] set_z_base;
  logic [31:0] set_taps [MAX_TAPS];

  function automatic void choose_configuration();
    set_noise      = {6'h0, 10'($urandom_range(0, 6)), 16'($urandom_range(0, 300))};
    set_weights    = {16'h0, 8'($urandom_range(16, 255)), 8'($urandom_range(16, 255))};
    set_curvature  = 32'($urandom_range(1, 40));
    set_confidence = {3'h0, 13'($urandom_range(1, 30)), 12'h0, 4'($urandom_range(3, 10))};
    set_gains      = {6'h0, 10'($urandom_range(0, 400)), 6'h0, 10'($urandom_range(64, 600))};
    set_z_base     = 32'($urandom_range(20000, 240000));
    foreach (set_taps[i]) set_taps[i] = 32'(int'($urandom_range(0, 1800)) - 600) & 32'hFFF;
  endfunction

  task automatic apply_configuration();
    write_register(REG_NOISE, set_noise);
    write_register(REG_WEIGHTS, set_weights);
    write_register(REG_CURVATURE_MIN, set_curvature);
    write_register(REG_CONFIDENCE, set_confidence);
    write_register(REG_GAINS, set_gains);
    write_register(REG_Z_BASE, set_z_base);
    for (int i = 0; i < ref_model.taps_count; i++)
      write_register(8'(int'(REG_TAP_BASE) + i), set_taps[i]);
  endtask

  // ===========================================================================
  // Core domain monitor
  // ===========================================================================

  bit          byte_pending;
  logic [7:0]  pending_data;
  logic        pending_last;
  bit          hold_check;
  logic [7:0]  held_data;
  logic        held_last;
  logic [47:0] record_bytes;
  int          record_count = 0;
  longint      record_first_cycle;
  longint      last_ready_low = -1000000;
  int          records_delivered = 0;
  int          records_missing = 0;
  bit          taps_known = 0;

  function automatic void clear_tag_monitor();
    byte_pending = 1'b0;
    hold_check   = 1'b0;
    record_count = 0;
  endfunction

  always @(posedge core_clk) begin
    int responses_before;
    cycle++;
    if (core_rst_n !== 1'b1) begin
      release_edges = 0;
      if (core_rst_n === 1'b0) core_reset_acted = 1'b1;
    end else begin
      release_edges++;
    end
    if (tag_ready !== 1'b1) last_ready_low = cycle;

    if (byte_pending && core_rst_n === 1'b1) take_tag_byte();
    byte_pending = 1'b0;

    if (core_reset_acted && core_rst_n === 1'b1 && release_edges > IGNORED_EDGES
        && pixel_valid === 1'b1) begin
      responses_before        = ref_model.responses.size();
      ref_model.drop_window   = (cycle - last_ready_low) < 200;
      ref_model.take_beat(pixel_data, pixel_line_start, pixel_patch_start, cycle, $realtime);
      if (ref_model.responses.size() > responses_before
          && ref_model.responses[responses_before].kind == READ_TILE
          && ref_model.records.size() == 0)
        ref_model.responses[responses_before].timed = 1'b1;
    end

    if (core_reset_acted) check_deadlines();
  end

  // Bytes are captured at the falling edge and move at the next rising edge
  always @(negedge core_clk) begin
    byte_pending = 1'b0;
    if (!core_reset_acted) begin
      hold_check = 1'b0;
    end else if (core_rst_n !== 1'b1) begin
      if (tag_valid !== 1'b0) fail("tag_valid is not low while the core domain is in reset");
      hold_check = 1'b0;
    end else begin
      if ($isunknown(tag_valid)) fail("tag_valid is unknown");
      if (hold_check && (tag_valid !== 1'b1 || tag_data !== held_data || tag_last !== held_last))
        fail($sformatf("tag byte %02h changed to %02h (valid %b) while tag_ready was low",
                       held_data, tag_data, tag_valid));
      if (tag_valid === 1'b1 && $isunknown({tag_data, tag_last})) fail("tag byte is unknown");
      byte_pending = (tag_valid === 1'b1) && tag_ready;
      pending_data = tag_data;
      pending_last = tag_last;
      hold_check   = (tag_valid === 1'b1) && !tag_ready;
      held_data    = tag_data;
      held_last    = tag_last;
    end
  end

  function automatic void take_tag_byte();
    if (record_count == 0) record_first_cycle = cycle;
    record_bytes = {record_bytes[39:0], pending_data};
    record_count++;
    if (pending_last !== (record_count == 6))
      fail($sformatf("tag_last is %b on byte %0d of a record", pending_last, record_count - 1));
    if (pending_last === 1'b1 || record_count == 6) begin
      if (record_count == 6) take_record(record_bytes, record_first_cycle);
      record_count = 0;
    end
  endfunction

  string record_kinds = "";

  function automatic void take_record(logic [47:0] bytes, longint first_cycle);
    record_kinds = {record_kinds, (bytes[47:40] == RESPONSE_HEAD) ? "R" : "S"};
    if (bytes[47:40] == RESPONSE_HEAD) take_response(bytes, first_cycle);
    else take_segment_record(bytes);
  endfunction

  function automatic void skip_record(record_t record);
    records_missing++;
    if (record.optional) ref_model.count_event(REG_DROPPED_TAGS, 0, 1);
    else ref_model.count_event(REG_DROPPED_TAGS, 1, 0);
  endfunction

  // Records come in order. One may be missing only if it was optional or
  // found the tag buffer full.
  function automatic void take_segment_record(logic [47:0] bytes);
    record_t head;
    if (bytes[47:45] != 3'b010) fail($sformatf("record %012h has an unknown first byte", bytes));
    while (ref_model.records.size() > 0) begin
      head = ref_model.records[0];
      if (bytes == head.bytes) begin
        void'(ref_model.records.pop_front());
        records_delivered++;
        return;
      end
      if (!head.optional && !head.drop_ok) break;
      skip_record(head);
      void'(ref_model.records.pop_front());
    end
    if (ref_model.records.size() == 0) begin
      fail($sformatf("segment record %012h was not expected", bytes));
    end else begin
      fail($sformatf("segment record %012h, expected %012h (patch %0d, segment %0d)",
                     bytes, head.bytes, head.patch, head.segment));
      void'(ref_model.records.pop_front());
    end
  endfunction

  function automatic void take_response(logic [47:0] bytes, longint first_cycle);
    response_t   head;
    logic [31:0] data;
    data = bytes[31:0];
    responses_seen++;
    last_response       = data;
    last_response_cycle = cycle;
    if (ref_model.responses.size() == 0) begin
      fail($sformatf("read response %012h without a read", bytes));
      return;
    end
    head = ref_model.responses.pop_front();
    ref_model.read_outstanding = 1'b0;
    if (verbose) note($sformatf("read %02h: %08h", bytes[39:32], data));
    if (bytes[39:32] != head.address)
      fail($sformatf("read response for address %02h, expected %02h", bytes[39:32], head.address));

    case (head.kind)
      READ_ID: begin
        if (data[31:8] != 24'hF0C5_01 || data[7:0] < 4 || data[7:0] > 10)
          fail($sformatf("ID reads %08h", data));
        else if (!taps_known) begin
          taps_known          = 1'b1;
          ref_model.taps_count = int'(data[7:0]);
          note($sformatf("predictor taps: %0d", ref_model.taps_count));
        end else if (int'(data[7:0]) != ref_model.taps_count) begin
          fail($sformatf("ID reads %08h, taps changed", data));
        end
      end
      READ_COUNTER: begin
        if (data < head.data || int'(data) > ref_model.counter_high(head.address))
          fail($sformatf("counter %02h reads %0d, expected %0d to %0d", head.address, data,
                         head.data, ref_model.counter_high(head.address)));
      end
      READ_TILE: begin
        if (!ref_model.tile_word_matches(head.tile, head.high, head.request_cycle, data))
          fail($sformatf("tile %0d %s reads %08h, expected %08h", head.tile,
                         head.high ? "high" : "low", data,
                         head.high ? ref_model.height[head.tile][63:32] : ref_model.height[head.tile][31:0]));
      end
      default: begin
        if (data != head.data)
          fail($sformatf("register %02h reads %08h, expected %08h", head.address, data, head.data));
      end
    endcase

    if (head.timed && last_ready_low < head.request_cycle && first_cycle - head.request_cycle > 16)
      fail($sformatf("tile read answered %0d cycles after the packet", first_cycle - head.request_cycle));
  endfunction

  function automatic void check_deadlines();
    record_t   record;
    response_t response;
    command_t  command;

    if (ref_model.records.size() > 0) begin
      record = ref_model.records[0];
      if (cycle - record.close_cycle > 300 && cycle - last_ready_low > 300) begin
        if (record.optional || record.drop_ok) skip_record(record);
        else fail($sformatf("segment record %012h (patch %0d, segment %0d) never sent",
                            record.bytes, record.patch, record.segment));
        void'(ref_model.records.pop_front());
      end
    end

    if (ref_model.responses.size() > 0) begin
      response = ref_model.responses[0];
      if (cycle - response.request_cycle > 600 && cycle - last_ready_low > 300) begin
        fail($sformatf("no response to the read of address %02h", response.address));
        void'(ref_model.responses.pop_front());
        ref_model.read_outstanding = 1'b0;
      end
    end

    if (ref_model.commands.size() > 0) begin
      command = ref_model.commands[0];
      if (cycle > command_deadline(command)) begin
        skip_command(command);
        void'(ref_model.commands.pop_front());
      end
    end
  endfunction

  // ===========================================================================
  // Motion domain monitor
  // ===========================================================================

  typedef enum int {SKIP_NONE, SKIP_LOST, SKIP_DROPPED, SKIP_STOPPED, SKIP_MAYBE} skip_t;

  realtime     last_motion_rise;
  bit          z_was_valid = 0;
  logic [17:0] z_held = '0;
  int          commands_delivered = 0;
  int          commands_missing = 0;
  real         first_latency = -1.0;
  real         worst_latency = 0.0;
  longint      checked_pixels = 0;
  longint      checked_cycles = 0;

  function automatic bit overlaps(longint first_start, longint first_stop,
                                  longint second_start, longint second_stop);
    return first_start <= second_stop && second_start <= first_stop;
  endfunction

  function automatic bit stopped_clock_near(command_t command);
    foreach (motion_stops[i])
      if (overlaps(motion_stops[i].start, motion_stops[i].stop, command.end_cycle - 130, command.end_cycle + 130))
        return 1'b1;
    return 1'b0;
  endfunction

  // Reason a command may be missing
  function automatic skip_t skip_reason(command_t command, output int window);
    window = -1;
    foreach (core_resets[i])
      if (core_resets[i] >= command.end_cycle && core_resets[i] <= command.end_cycle + 120)
        return SKIP_LOST;
    if (stopped_clock_near(command)) return SKIP_STOPPED;
    foreach (motion_resets[i]) begin
      if (motion_resets[i].start <= command.end_cycle - 4 && motion_resets[i].stop >= command.end_cycle + 100) begin
        window = i;
        return SKIP_DROPPED;
      end
      if (overlaps(motion_resets[i].start, motion_resets[i].stop + 2, command.end_cycle, command.end_cycle + 120)) begin
        window = i;
        return SKIP_MAYBE;
      end
    end
    return SKIP_NONE;
  endfunction

  function automatic longint command_deadline(command_t command);
    longint deadline;
    deadline = command.end_cycle + 130;
    foreach (motion_stops[i])
      if (motion_stops[i].stop >= command.end_cycle - 130) begin
        if (motion_stops[i].stop == NEVER) return NEVER;
        if (motion_stops[i].stop + 60 > deadline) deadline = motion_stops[i].stop + 60;
      end
    return deadline;
  endfunction

  // A command lost in flight at a motion reset may go uncounted, once per reset
  function automatic void skip_command(command_t command);
    int window;
    case (skip_reason(command, window))
      SKIP_LOST: ;
      SKIP_DROPPED, SKIP_STOPPED: ref_model.count_event(REG_DROPPED_COMMANDS, 1, 0);
      SKIP_MAYBE: begin
        if (!motion_resets[window].excused) begin
          motion_resets[window].excused = 1'b1;
          ref_model.count_event(REG_DROPPED_COMMANDS, 0, 1);
        end else begin
          ref_model.count_event(REG_DROPPED_COMMANDS, 1, 0);
        end
      end
      default: fail($sformatf("z command %05h of patch %0d (tile %0d) never arrived",
                              command.z, command.patch, command.tile));
    endcase
    commands_missing++;
  endfunction

  function automatic void deliver_command(command_t command, realtime set_time);
    real latency;
    int  window;
    latency = (set_time - command.end_time) / core_period;
    commands_delivered++;
    if (verbose)
      note($sformatf("patch %0d tile %0d: error %0d, weight %0d, z %0d, %0.2f cycles", command.patch,
                     command.tile, command.error, command.weight, command.z, latency));
    if (skip_reason(command, window) == SKIP_DROPPED)
      fail($sformatf("z command %05h of patch %0d was issued in a motion reset but arrived",
                     command.z, command.patch));
    if (stopped_clock_near(command)) return;
    if (latency <= 0.0 || latency > LATENCY_LIMIT)
      fail($sformatf("z command of patch %0d arrived %0.2f cycles after its last beat", command.patch, latency));
    if (first_latency < 0.0) first_latency = latency;
    if (latency > worst_latency) worst_latency = latency;
    checked_pixels += 4 * command.beats;
    checked_cycles += command.line_cycles;
  endfunction

  function automatic void take_command(logic [17:0] z, realtime set_time);
    command_t head;
    int       window;
    while (ref_model.commands.size() > 0) begin
      head = ref_model.commands[0];
      if (head.z == z) begin
        void'(ref_model.commands.pop_front());
        deliver_command(head, set_time);
        return;
      end
      if (skip_reason(head, window) == SKIP_NONE) break;
      skip_command(head);
      void'(ref_model.commands.pop_front());
    end
    if (ref_model.commands.size() == 0) fail($sformatf("z command %05h was not expected", z));
    else fail($sformatf("z command %05h, expected %05h of patch %0d", z, head.z, head.patch));
  endfunction

  always @(posedge motion_clk) last_motion_rise = $realtime;

  always @(negedge motion_clk) begin
    if (motion_rst_n === 1'b0) begin
      motion_reset_acted = 1'b1;
      if (z_valid !== 1'b0 || z_command !== '0) fail("z outputs are not low while the motion domain is in reset");
      z_held      = '0;
      z_was_valid = 1'b0;
    end else if (motion_reset_acted) begin
      if ($isunknown(z_valid)) begin
        fail("z_valid is unknown");
      end else if (z_valid) begin
        if (z_was_valid) fail("z_valid is high for more than one motion_clk cycle");
        if ($isunknown(z_command)) fail("z_command is unknown");
        else take_command(z_command, last_motion_rise);
        z_held = z_command;
      end else if (z_command !== z_held) begin
        fail($sformatf("z_command changed from %05h to %05h without z_valid", z_held, z_command));
        z_held = z_command;
      end
      z_was_valid = (z_valid === 1'b1);
    end
  end

`ifdef RTL_CHECKS
  // ===========================================================================
  // Checks on RTL internals
  // ===========================================================================

  localparam int    GATED_UNITS       = 6;
  localparam int    DIVIDE_CYCLES     = 7;
  localparam int    SEGMENT_BEATS_MIN = 7;
  localparam string UNIT_NAMES [GATED_UNITS] = '{"plane 0", "plane 1", "plane 2", "fit", "predictor",
                                                "configuration"};

  int                   unit_ticks [GATED_UNITS];
  bit [GATED_UNITS-1:0] unit_due;
  bit                   internal_ready = 1'b0;
  int                   divide_left = 0;
  bit                   beat_seen = 1'b0;
  logic [7:0]           beat_last_index;
  logic [3:0]           beat_last_line;
  logic                 beat_last_bank;
  longint               sum_read_cycle [PLANES];

  always @(posedge dut.u_plane_0.plane_clk) unit_ticks[0]++;
  always @(posedge dut.u_plane_1.plane_clk) unit_ticks[1]++;
  always @(posedge dut.u_plane_2.plane_clk) unit_ticks[2]++;
  always @(posedge dut.u_fit.gated_clk)     unit_ticks[3]++;
  always @(posedge dut.u_pred.gated_clk)    unit_ticks[4]++;
  always @(posedge dut.u_packet.config_clk) unit_ticks[5]++;

  // Stages of one plane that hold a valid beat or a macro access
  `define PLANE_STAGES(plane) {plane.u_line.read_valid, plane.u_line.fetch_valid, plane.u_line.row_valid, \
                               plane.u_acc.gradient_valid, plane.u_acc.square_valid, plane.u_acc.energy_valid, \
                               plane.u_acc.close_valid, plane.u_acc.sums_enable}

  // An abort also opens a plane for the edge that clears its stages
  function automatic bit plane_work(logic [7:0] stages);
    return (dut.line_active | dut.beat_valid | dut.patch_abort | (|stages)) === 1'b1;
  endfunction

  function automatic bit fit_work(bit dividing);
    return dividing || (dut.u_fit.final_valid | dut.u_fit.patch_abort | dut.u_fit.input_valid
                        | dut.u_fit.metric_valid | dut.u_fit.shape_valid | dut.u_fit.vertex_valid
                        | dut.u_fit.wait_valid | dut.u_fit.record_valid | dut.u_fit.sums_final
                        | dut.u_fit.mean_valid | dut.u_fit.mean_pending | dut.u_fit.result_valid) === 1'b1;
  endfunction

  // Requests, the memory clear, an update, a tile read or a macro access
  function automatic bit predictor_work();
    return (dut.u_pred.set_load | dut.u_pred.result_valid | dut.u_pred.tile_read_request
            | ~dut.u_pred.clear_done | dut.u_pred.update_active | dut.u_pred.read_pending
            | dut.u_pred.read_memory | dut.u_pred.read_output | dut.u_pred.read_capture
            | dut.u_pred.tile_read_valid | dut.u_pred.height_enable[0] | dut.u_pred.height_enable[1]
            | dut.u_pred.swath_enable) === 1'b1;
  endfunction

  // Beats reach the planes in line order
  function automatic void check_beat_order();
    if (dut.beat_valid !== 1'b1) return;
    if (dut.beat_index == 8'd0) begin
      if (beat_seen && dut.beat_line == beat_last_line && dut.beat_bank == beat_last_bank)
        fail($sformatf("beat 0 of line %0d reached the planes again after beat %0d", dut.beat_line,
                       beat_last_index));
    end else if (!beat_seen || dut.beat_index != beat_last_index + 8'd1 || dut.beat_line != beat_last_line
                 || dut.beat_bank != beat_last_bank) begin
      fail($sformatf("beat %0d of line %0d reached the planes after beat %0d of line %0d", dut.beat_index,
                     dut.beat_line, beat_last_index, beat_last_line));
    end
    beat_seen       = 1'b1;
    beat_last_index = dut.beat_index;
    beat_last_line  = dut.beat_line;
    beat_last_bank  = dut.beat_bank;
  endfunction

  // Segments close at least seven beats apart, so do the reads of their sums
  function automatic void check_sum_read(int plane, logic enable, logic write);
    if (enable !== 1'b1 || write !== 1'b0) return;
    if (cycle - sum_read_cycle[plane] < SEGMENT_BEATS_MIN)
      fail($sformatf("plane %0d read its sums %0d cycles after the previous read", plane,
                     cycle - sum_read_cycle[plane]));
    sum_read_cycle[plane] = cycle;
  endfunction

  // Each falling edge judges the rising edge before it against the work seen
  // at the falling edge before that, which the gate's latch held.
  always @(negedge core_clk) begin
    bit [GATED_UNITS-1:0] work;
    bit                   dividing;
    bit                   in_reset;

    in_reset = core_rst_n !== 1'b1 || dut.core_reset_n !== 1'b1;
    dividing = divide_left > 0;
    if (dividing) divide_left--;
    if (dut.u_fit.u_divider.start === 1'b1) divide_left = DIVIDE_CYCLES;

    work[0] = plane_work(`PLANE_STAGES(dut.u_plane_0));
    work[1] = plane_work(`PLANE_STAGES(dut.u_plane_1));
    work[2] = plane_work(`PLANE_STAGES(dut.u_plane_2));
    work[3] = fit_work(dividing);
    work[4] = predictor_work();
    work[5] = dut.u_packet.config_write === 1'b1;

    if (internal_ready && !in_reset && core_reset_acted) begin
      for (int unit = 0; unit < GATED_UNITS; unit++) begin
        if (unit_due[unit] && unit_ticks[unit] == 0)
          fail($sformatf("%s clock stopped while due", UNIT_NAMES[unit]));
        if (!unit_due[unit] && unit_ticks[unit] > 0)
          fail($sformatf("%s clock ran with no work", UNIT_NAMES[unit]));
      end

      if (dut.u_fit.vertex_start === 1'b1 && dut.u_fit.divide_busy !== 1'b0)
        fail($sformatf("segment %0d found the divider busy", dut.u_fit.vertex_segment));

      check_beat_order();
      check_sum_read(0, dut.u_plane_0.u_acc.sums_enable, dut.u_plane_0.u_acc.sums_write);
      check_sum_read(1, dut.u_plane_1.u_acc.sums_enable, dut.u_plane_1.u_acc.sums_write);
      check_sum_read(2, dut.u_plane_2.u_acc.sums_enable, dut.u_plane_2.u_acc.sums_write);
    end

    if (in_reset) begin
      beat_seen   = 1'b0;
      divide_left = 0;
      foreach (sum_read_cycle[plane]) sum_read_cycle[plane] = -SEGMENT_BEATS_MIN;
    end

    // Test mode holds every gate open
    foreach (unit_ticks[unit]) unit_ticks[unit] = 0;
    unit_due       = work | {GATED_UNITS{test_mode === 1'b1}};
    internal_ready = !in_reset;
  end

  `undef PLANE_STAGES
`endif

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic wait_release(int edge_number = IGNORED_EDGES + 1);
    while (core_rst_n !== 1'b1 || release_edges < edge_number - 1) drive_idle(1);
  endtask

  task automatic settle(int limit = 4000);
    int waited;
    ready_mode = READY_HIGH;
    waited = 0;
    while ((ref_model.records.size() > 0 || ref_model.responses.size() > 0
            || ref_model.commands.size() > 0) && waited < limit) begin
      drive_idle(1);
      waited++;
    end
    drive_idle(8);
  endtask

  task automatic start_run(bit random_start = 1'b0);
    logic [31:0] id;
    if (random_start) begin
      repeat (60) begin
        step();
        pixel_valid       = 1'($urandom);
        pixel_data        = {$urandom, $urandom, $urandom};
        pixel_line_start  = 1'($urandom);
        pixel_patch_start = 1'($urandom);
        ready_mode        = READY_RANDOM;
      end
      ready_mode = READY_HIGH;
      pulse_both_resets(safe_delay(1.3, 120.0));
    end else begin
      #(safe_delay(100.0, 0.0));
      core_rst_n = 1'b1;
      #(safe_delay(7.0, 0.0));
      motion_rst_n = 1'b1;
    end
    wait_release();
    read_register(REG_ID, id);
  endtask

  task automatic finish_run();
    settle();
    if (ref_model.records.size() > 0) fail($sformatf("%0d segment records still expected", ref_model.records.size()));
    if (ref_model.responses.size() > 0) fail($sformatf("%0d read responses still expected", ref_model.responses.size()));
    if (ref_model.commands.size() > 0) fail($sformatf("%0d z commands still expected", ref_model.commands.size()));
    if (commands_delivered == 0) fail("no z command was checked");
    note($sformatf("patches %0d complete, %0d abandoned; records %0d delivered, %0d missing; z commands %0d delivered, %0d missing",
                   ref_model.patches_completed, ref_model.patches_abandoned, records_delivered,
                   records_missing, commands_delivered, commands_missing));
    note($sformatf("segments without a vertex %0d, with a clamped error %0d, at full confidence %0d; heights clamped %0d; low-confidence patches %0d",
                   ref_model.segments_without_vertex, ref_model.segments_clamped,
                   ref_model.segments_full_confidence, ref_model.heights_clamped, ref_model.low_patches));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained stream at full rate with no blanking
  task automatic test_workload();
    real pixels_per_cycle;
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(100, 1'b0);
    for (int n = 0; n < 6; n++) begin
      make_texture();
      send_patch();
    end
    settle();
    for (int t = 100; t < 106; t++) read_tile(t);
    check_counters();

    pixels_per_cycle = (checked_cycles > 0) ? real'(checked_pixels) / real'(checked_cycles) : 0.0;
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE patch_latency_cycles %0.2f", worst_latency);
    if (pixels_per_cycle < 4.0) fail($sformatf("throughput %0.3f pixels per cycle", pixels_per_cycle));
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("patch latency %0.2f cycles", worst_latency));
  endtask

  // Register map, then patch sets written at minimum blanking
  task automatic test_config();
    logic [7:0] readable [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h11,
                                 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h20, 8'h21, 8'h22, 8'h23, 8'h3F,
                                 8'h80, 8'hFF};
    logic [7:0] writable [$] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h20};
    logic [7:0] read_only_addresses [$] = '{8'h00, 8'h01, 8'h03, 8'h06, 8'h07, 8'h16, 8'h21, 8'h22, 8'h30,
                                            8'hFF};
    logic [31:0] tap_values [MAX_TAPS];

    start_run();

    // Reset values
    foreach (readable[i]) read_only(readable[i]);
    for (int i = 0; i < MAX_TAPS + 1; i++) read_only(8'(int'(REG_TAP_BASE) + i));

    // Every bit, read back at once
    for (int i = 0; i < MAX_TAPS + 1; i++) writable.push_back(8'(int'(REG_TAP_BASE) + i));
    foreach (writable[i]) begin
      write_register(writable[i], 32'hFFFF_FFFF);
      read_only(writable[i]);
      write_register(writable[i], $urandom);
      read_only(writable[i]);
    end

    // Read-only and unused addresses
    foreach (read_only_addresses[i]) write_register(read_only_addresses[i], $urandom);
    foreach (read_only_addresses[i]) read_only(read_only_addresses[i]);

    // Reserved field
    send_packet(OP_WRITE, REG_GAINS, 32'h0155_0077, 16'hBEEF);
    read_only(REG_GAINS);

    // Sets written at minimum blanking
    choose_configuration();
    apply_configuration();
    swath_start(200, 1'b0);
    make_texture();
    send_patch();
    choose_configuration();
    apply_configuration();
    make_texture();
    send_lines(0, 0);
    choose_configuration();
    apply_configuration();
    read_only(REG_WEIGHTS);
    send_lines(1, LINES - 1);
    make_texture();
    send_patch();

    // Confidence threshold 0 on a featureless patch
    write_register(REG_CONFIDENCE, 32'h0000_0003);
    make_image(IMAGE_FLAT);
    send_patch();

    // Least weight above any sum
    write_register(REG_CONFIDENCE, 32'h1FFF_0004);
    make_texture(0);
    send_patch();
    write_register(REG_CONFIDENCE, 32'h0000_0000);
    make_texture(0);
    send_patch();

    // Test mode at full rate. Every gate is open, so a read or a bad packet
    // that names a tap must still leave the tap alone.
    settle();
    step();
    test_mode = 1'b1;
    for (int i = 0; i < ref_model.taps_count; i++) begin
      tap_values[i] = 32'($urandom_range(1, 4095));
      write_register(8'(int'(REG_TAP_BASE) + i), tap_values[i]);
    end
    for (int i = 0; i < ref_model.taps_count; i++) begin
      read_only(8'(int'(REG_TAP_BASE) + i), ~tap_values[i]);
      send_corrupt(CORRUPT_CHECK, OP_WRITE, 8'(int'(REG_TAP_BASE) + i), ~tap_values[i]);
      read_only(8'(int'(REG_TAP_BASE) + i));
    end
    make_texture(0);
    send_patch();
    settle();
    step();
    test_mode = 1'b0;

    for (int t = 200; t < 207; t++) read_tile(t);
    check_counters();
  endtask

  // Framing errors and corrupted packets
  task automatic test_framing();
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(300, 1'b1);

    // Gaps inside lines
    make_texture();
    send_patch(20, 3);

    // Line 4 cut after beat 14, so that the abort meets the sum write of segment 0
    make_texture();
    send_lines(0, 3);
    send_line(4, 0, 14);

    // Short line 7, then packets
    make_texture();
    send_lines(0, 6);
    send_line(7, 0, 99);
    send_lines(8, 10);
    write_register(REG_WEIGHTS, 32'h0000_30C0);
    send_corrupt(CORRUPT_KEY, OP_WRITE, REG_GAINS, 32'h0000_0001);
    send_corrupt(CORRUPT_CHECK, OP_WRITE, REG_NOISE, 32'h03FF_FFFF);
    send_corrupt(CORRUPT_OPCODE, OP_WRITE, REG_GAINS, 32'h0000_0002);
    send_corrupt(CORRUPT_CHECK, OP_READ, REG_ID, 32'h0);
    send_corrupt(CORRUPT_CHECK, OP_SWATH, 8'h00, swath_data(9, 1'b0));
    swath_start(50, 1'b0);
    drive_idle(2);
    send_lines(11, LINES - 1);
    make_texture();
    send_patch();

    // Long line 3
    make_texture();
    send_lines(0, 2);
    send_line(3);
    drive_beat(stray_beat());
    send_lines(4, LINES - 1);

    // Missing line marker
    make_texture();
    send_lines(0, 4);
    for (int b = 0; b < BEATS; b++) drive_beat(stray_beat());
    send_lines(6, LINES - 1);

    // Short line 15
    make_texture();
    send_lines(0, LINES - 2);
    send_line(LINES - 1, 0, 149);
    make_texture();
    send_patch();

    // Seventeenth line, then packets
    make_texture();
    send_patch();
    send_line(0);
    write_register(REG_GAINS, 32'h0100_0180);
    swath_start(60, 1'b0);

    // Dropped lines cut short
    send_line(1);
    send_line(2, 0, 99);
    send_line(3, 0, 49);

    // First patch of a swath cut short
    make_texture();
    send_lines(0, 8);
    make_texture();
    send_patch();

    settle();
    for (int t = 49; t < 62; t++) read_tile(t);
    read_tile(300);
    check_counters();

    // Counter saturation
    for (int n = 0; n < COUNTER_MAX; n++) drive_beat(stray_beat());
    read_only(REG_BAD_PACKETS);
  endtask

  // Two swaths of different lengths in opposite directions, and wrapping
  task automatic test_swaths();
    choose_configuration();
    start_run();
    apply_configuration();

    swath_start(40, 1'b0);
    for (int n = 0; n < 4; n++) begin
      make_texture();
      send_patch(0, $urandom_range(0, 3));
      if (n < 3) drive_idle($urandom_range(0, 20));
    end

    // Swath start right after the last pixel
    swath_start(43, 1'b1);
    for (int n = 0; n < 3; n++) begin
      make_texture();
      send_patch();
    end

    // Tile read against its update
    write_register(REG_TILE_INDEX, 32'd41);
    read_only(REG_TILE_LOW);

    // Swath ends with a long idle
    drive_idle(600);

    // Long gap before the first patch
    swath_start(511, 1'b0);
    drive_idle(3000);
    for (int n = 0; n < 3; n++) begin
      make_texture();
      send_patch();
    end
    swath_start(0, 1'b1);
    for (int n = 0; n < 2; n++) begin
      make_texture();
      send_patch();
    end

    settle();
    for (int t = 40; t < 44; t++) read_tile(t);
    read_tile(511);
    read_tile(0);
    read_tile(1);
    check_counters();
  endtask

  // Featureless, collinear and convex segments, saturation and clamps
  task automatic test_featureless();
    int weight;
    int curvature;
    start_run();
    for (int i = 0; i < ref_model.taps_count; i++)
      write_register(8'(int'(REG_TAP_BASE) + i), 32'($urandom_range(0, 4095)));
    swath_start(150, 1'b0);

    make_image(IMAGE_FLAT);
    send_patch();

    write_register(REG_CURVATURE_MIN, 32'h0);
    make_image(IMAGE_STRIPES);
    send_patch();

    write_register(REG_NOISE, 32'h001E_0BB8);
    make_image(IMAGE_TEXTURE, -1.0, 0.5, 0.08, 30);
    send_patch();

    write_register(REG_NOISE, 32'h0);
    write_register(REG_CURVATURE_MIN, 32'd200);
    write_register(REG_CONFIDENCE, 32'h0001_0000);
    make_image(IMAGE_WILD);
    send_patch();

    make_image(IMAGE_CONVEX);
    send_patch();

    // Confidence threshold 0
    write_register(REG_CONFIDENCE, 32'h0000_0004);
    make_image(IMAGE_FLAT);
    send_patch();

    // Curvature and weight at their limits
    write_register(REG_CURVATURE_MIN, 32'd1);
    write_register(REG_CONFIDENCE, 32'h0001_0008);
    make_image(IMAGE_TEXTURE, 0.3, 0.5, 0.08, 0);
    preview_patch(weight, curvature);
    write_register(REG_CURVATURE_MIN, 32'(curvature));
    preview_patch(weight, curvature);
    write_register(REG_CONFIDENCE, {3'h0, 13'(weight), 16'h0008});
    send_patch();
    write_register(REG_CONFIDENCE, {3'h0, 13'(weight + 1), 16'h0008});
    send_patch();

    // Upper clamp of z, on a second pass over the tiles
    write_register(REG_CURVATURE_MIN, 32'd1);
    write_register(REG_CONFIDENCE, 32'h0001_0004);
    write_register(REG_GAINS, 32'h03FF_03FF);
    write_register(REG_WEIGHTS, 32'h0000_00FF);
    write_register(REG_Z_BASE, 32'd60000);
    for (int i = 0; i < ref_model.taps_count; i++)
      write_register(8'(int'(REG_TAP_BASE) + i), 32'h0000_07FF);
    swath_start(170, 1'b0);
    for (int n = 0; n < 3; n++) begin
      make_image(IMAGE_TEXTURE, 14.0, 0.0, 0.003, 0);
      send_patch();
    end
    swath_start(172, 1'b1);
    for (int n = 0; n < 2; n++) begin
      make_image(IMAGE_TEXTURE, 14.0, 0.0, 0.003, 0);
      send_patch();
    end

    // Lower clamp of z
    write_register(REG_Z_BASE, 32'd3000);
    for (int i = 0; i < ref_model.taps_count; i++)
      write_register(8'(int'(REG_TAP_BASE) + i), 32'h0000_0800);
    swath_start(300, 1'b1);
    make_image(IMAGE_TEXTURE, -14.0, 0.0, 0.003, 0);
    send_patch();

    settle();
    for (int t = 150; t < 158; t++) read_tile(t);
    for (int t = 170; t < 173; t++) read_tile(t);
    read_tile(300);
    check_counters();
  endtask

  // tag_ready held low across two patches with reads
  task automatic test_tag_hold();
    int mark;
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(400, 1'b0);
    make_texture();
    send_patch();

    make_texture();
    send_lines(0, LINES - 3);
    ready_mode = READY_LOW;
    send_lines(LINES - 2, LINES - 1);
    send_packet(OP_READ, REG_ID, 32'h0);
    send_packet(OP_READ, REG_WEIGHTS, 32'h0);

    make_texture();
    send_lines(0, 3);
    send_packet(OP_READ, REG_TILE_LOW, 32'h0);
    send_lines(4, 8);
    send_packet(OP_READ, REG_BAD_PACKETS, 32'h0);
    send_lines(9, LINES - 1);
    drive_idle(2);

    // Held record, response, waiting records
    mark       = record_kinds.len();
    ready_mode = READY_HIGH;
    settle();
    if (record_kinds.substr(mark, mark + 4) != "SRSSS")
      fail($sformatf("records after the hold came as %s", record_kinds.substr(mark, record_kinds.len() - 1)));

    // Random back-pressure
    ready_mode    = READY_RANDOM;
    ready_percent = 55;
    make_texture();
    send_patch();
    drive_idle(100);
    ready_mode = READY_HIGH;
    make_texture();
    send_patch();

    settle();
    check_counters();
  endtask

  // Core reset alone: mid-line, mid-record, around the memory clear
  task automatic test_core_reset();
    int resets;
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(60, 1'b0);
    make_texture();
    send_patch();

    // Reset in a slow line
    make_texture();
    send_lines(0, 3);
    send_line(4, 0, 19, 1'b1, 1'b0, 0, 1);
    fork
      pulse_core_reset(safe_delay(2.0));
    join_none
    send_line(4, 20, BEATS - 1, 1'b1, 1'b0, 0, 1);
    wait_release();
    read_only(REG_BAD_PACKETS);
    read_only(REG_WEIGHTS);
    read_only(REG_FRAMING_ERRORS);

    // Patch with no swath
    make_texture();
    send_patch();
    settle();
    read_tile(0);
    read_tile(1);
    read_tile(60);
    read_tile(61);
    read_tile(62);

    // Reset in a held record
    apply_configuration();
    swath_start(70, 1'b0);
    make_texture();
    send_lines(0, LINES - 2);
    resets = core_reset_count;
    fork
      begin
        wait (record_count == 3);
        ready_mode = READY_LOW;
        pulse_core_reset(safe_delay(2.0 * core_period));
        ready_mode = READY_HIGH;
      end
    join_none
    send_line(LINES - 1, 0, BEATS - 1, 1'b1, 1'b0, 0, 0, 1'b1);
    while (core_reset_count == resets) drive_idle(1);

    // Beats around the memory clear
    while (core_rst_n !== 1'b1 || release_edges < IGNORED_EDGES - 1) begin
      case ($urandom_range(0, 3))
        0: write_register(REG_NOISE, 32'h03FF_FFFF);
        1: swath_start(5, 1'b1);
        2: drive_beat(stray_beat(), 1'($urandom), 1'($urandom));
        default: drive_beat(stray_beat());
      endcase
    end
    write_register(REG_WEIGHTS, 32'h0000_0101);
    swath_start(80, 1'b1);
    write_register(REG_GAINS, 32'h0080_0200);
    make_texture();
    send_patch();
    make_texture();
    send_patch();

    settle();
    read_only(REG_WEIGHTS);
    read_only(REG_NOISE);
    read_only(REG_GAINS);
    read_tile(80);
    read_tile(79);
    read_tile(70);
    check_counters();
  endtask

  // Core reset in each core cycle around a z command handshake
  task automatic test_core_handshake();
    int  center;
    int  resets;
    real fraction;
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(200, 1'b0);
    make_texture();
    send_patch();
    settle();
    center = (first_latency > 0.0) ? int'($ceil(first_latency)) : 54;

    for (int d = center - 16; d <= center + 20; d++) begin
      make_texture();
      send_patch();
      resets   = core_reset_count;
      fraction = real'((d * 37) % 100) / 100.0 * core_period;
      fork
        pulse_core_reset(safe_delay(real'(d + 1) * core_period - DRIVE_DELAY + fraction));
      join_none
      while (core_reset_count == resets) drive_idle(1);
      wait_release();
      apply_configuration();
      swath_start(210 + 2 * (d - center), 1'b0);
    end
    make_texture();
    send_patch();
    settle();
    check_counters();
  endtask

  // Motion reset alone: across the handshake, over a patch end, at release
  task automatic test_motion_reset();
    int  center;
    real fraction;
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start(250, 1'b0);
    make_texture();
    send_patch();
    settle();
    center = (first_latency > 0.0) ? int'($ceil(first_latency)) : 54;

    for (int d = center - 16; d <= center + 20; d++) begin
      make_texture();
      send_patch();
      fraction = real'((d * 53) % 100) / 100.0 * core_period;
      fork
        pulse_motion_reset(safe_delay(real'(d + 1) * core_period - DRIVE_DELAY + fraction));
      join_none
    end

    // Reset in mid-line
    make_texture();
    send_lines(0, 4);
    fork
      pulse_motion_reset(safe_delay(500.0));
    join_none
    send_lines(5, LINES - 1);

    // Reset across a patch end
    make_texture();
    send_lines(0, 9);
    fork
      pulse_motion_reset(safe_delay(1.0), real'(6 * BEATS + 160) * core_period);
    join_none
    send_lines(10, LINES - 1);
    drive_idle(200);

    // Release three edges before the last beat
    make_texture();
    send_lines(0, LINES - 3);
    #(safe_delay(0.5, 0.0));
    motion_rst_n = 1'b0;
    send_line(LINES - 2);
    send_line(LINES - 1, 0, BEATS - 3);
    #(safe_delay(0.5, 0.0));
    motion_rst_n = 1'b1;
    send_line(LINES - 1, BEATS - 2, BEATS - 1);
    drive_idle(150);

    // Stopped motion clock
    make_texture();
    send_lines(0, LINES - 3);
    stop_motion_clock();
    send_lines(LINES - 2, LINES - 1);
    make_texture();
    send_patch();
    drive_idle(150);
    start_motion_clock();
    drive_idle(100);

    make_texture();
    send_patch();
    settle();
    check_counters();
  endtask

  // Both resets together at minimum length from a random start
  task automatic test_reset_both();
    int center;
    int resets;
    start_run(1'b1);
    choose_configuration();
    apply_configuration();
    swath_start(330, 1'b1);
    make_texture();
    send_patch();
    settle();
    center = (first_latency > 0.0) ? int'($ceil(first_latency)) : 54;

    for (int trial = 0; trial < 19; trial++) begin
      make_texture();
      send_patch();
      resets = core_reset_count;
      fork
        pulse_both_resets(real'(center - 16 + 2 * trial + 1) * core_period - DRIVE_DELAY
                          + real'(trial) * 0.61);
      join_none
      while (core_reset_count == resets) drive_idle(1);
      wait_release();
      apply_configuration();
      swath_start(340 + 2 * trial, 1'b0);
    end

    // Both resets in mid-line
    make_texture();
    send_lines(0, 5);
    resets = core_reset_count;
    fork
      pulse_both_resets(real'(100) * core_period);
    join_none
    send_line(6, 0, BEATS - 1, 1'b1, 1'b0, 0, 0, 1'b1);
    while (core_reset_count == resets) drive_idle(1);
    wait_release();
    apply_configuration();
    swath_start(360, 1'b1);
    make_texture();
    send_patch();
    settle();
    check_counters();
  endtask

  // A read goes out only well after the previous response, so it never meets
  // the edge that frees the response slot.
  task automatic send_random_packet();
    logic [7:0] readable [$] = '{8'h00, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h20, 8'h21,
                                 8'h22, 8'h40, 8'h41, 8'h42, 8'h43};
    choose_configuration();
    case ($urandom_range(0, 10))
      0: write_register(REG_NOISE, set_noise);
      1: write_register(REG_WEIGHTS, set_weights);
      2: write_register(REG_CONFIDENCE, set_confidence);
      3: write_register(8'(int'(REG_TAP_BASE) + $urandom_range(0, ref_model.taps_count - 1)), set_taps[0]);
      4: swath_start($urandom_range(0, TILES - 1), 1'($urandom));
      5: send_corrupt(corruption_t'($urandom_range(0, 2)), OP_WRITE, REG_GAINS, $urandom);
      6: write_register(REG_TILE_INDEX, 32'($urandom_range(0, TILES - 1)));
      7, 8: begin
        if (!ref_model.read_outstanding && ref_model.responses.size() == 0
            && cycle - last_response_cycle > 4)
          send_packet(OP_READ, readable[$urandom_range(0, readable.size() - 1)], 32'h0);
        else
          drive_idle(1);
      end
      9: write_register(REG_Z_BASE, set_z_base);
      default: write_register(REG_GAINS, set_gains);
    endcase
  endtask

  // Random traffic: image kinds, gaps, blanking packets and back-pressure
  task automatic test_mixed();
    start_run();
    choose_configuration();
    apply_configuration();
    swath_start($urandom_range(0, TILES - 1), 1'($urandom));
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    for (int n = 0; n < 10; n++) begin
      case ($urandom_range(0, 9))
        0: make_image(IMAGE_FLAT);
        1: make_image(IMAGE_STRIPES);
        2: make_image(IMAGE_CONVEX);
        3: make_image(IMAGE_WILD);
        default: make_texture($urandom_range(0, 40));
      endcase
      for (int r = 0; r < LINES; r++) begin
        send_line(r, 0, BEATS - 1, 1'b1, r == 0, ($urandom_range(0, 3) == 0) ? 10 : 0);
        repeat ($urandom_range(0, 2)) send_random_packet();
      end
      repeat ($urandom_range(0, 6)) send_random_packet();
    end
    ready_mode = READY_HIGH;
    settle();
    check_counters();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ns=%f", motion_phase));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low  = core_period - core_high;
    ref_model = new();

    pixel_valid       = 1'b0;
    pixel_data        = '0;
    pixel_line_start  = 1'b0;
    pixel_patch_start = 1'b0;
    core_rst_n        = (test_name == "reset_both") ? 1'b1 : 1'b0;
    motion_rst_n      = core_rst_n;
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, motion_clk phase %0.2f ns",
                   test_name, seed, core_period, motion_phase));

    case (test_name)
      "core_handshake", "motion_reset", "reset_both": watchdog_ns = 3_000_000.0;
      default: watchdog_ns = 1_000_000.0;
    endcase
    fork
      run_core_clock();
      run_motion_clock();
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "config":         test_config();
      "framing":        test_framing();
      "swaths":         test_swaths();
      "featureless":    test_featureless();
      "tag_hold":       test_tag_hold();
      "core_reset":     test_core_reset();
      "core_handshake": test_core_handshake();
      "motion_reset":   test_motion_reset();
      "reset_both":     test_reset_both();
      "mixed":          test_mixed();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
