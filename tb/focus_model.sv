// =============================================================================
// focus_model.sv : reference model of tags, commands and registers
// =============================================================================

`timescale 1ns / 1ps

package focus_model;

  // ===========================================================================
  // Geometry, packets and registers
  // ===========================================================================

  localparam int PLANES        = 3;
  localparam int LINES         = 16;
  localparam int BEATS         = 256;
  localparam int COLUMNS       = 1024;
  localparam int SEGMENTS      = 32;
  localparam int TILES         = 512;
  localparam int MAX_TAPS      = 10;
  localparam int IGNORED_EDGES = 259;
  localparam int COUNTER_MAX   = 65535;
  localparam longint ERROR_LIMIT = 16383;
  localparam longint Z_LIMIT     = 262143;

  localparam logic [15:0] PACKET_KEY    = 16'hF0C5;
  localparam logic [15:0] CHECK_SEED    = 16'h5A5A;
  localparam logic [7:0]  OP_WRITE      = 8'h01;
  localparam logic [7:0]  OP_READ       = 8'h02;
  localparam logic [7:0]  OP_SWATH      = 8'h03;
  localparam logic [7:0]  RESPONSE_HEAD = 8'hE0;

  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_BAD_PACKETS      = 8'h01;
  localparam logic [7:0] REG_FRAMING_ERRORS   = 8'h02;
  localparam logic [7:0] REG_LOW_CONFIDENCE   = 8'h03;
  localparam logic [7:0] REG_DROPPED_TAGS     = 8'h04;
  localparam logic [7:0] REG_IGNORED_READS    = 8'h05;
  localparam logic [7:0] REG_DROPPED_COMMANDS = 8'h06;
  localparam logic [7:0] REG_NOISE            = 8'h10;
  localparam logic [7:0] REG_WEIGHTS          = 8'h11;
  localparam logic [7:0] REG_CURVATURE_MIN    = 8'h12;
  localparam logic [7:0] REG_CONFIDENCE       = 8'h13;
  localparam logic [7:0] REG_GAINS            = 8'h14;
  localparam logic [7:0] REG_Z_BASE           = 8'h15;
  localparam logic [7:0] REG_TILE_INDEX       = 8'h20;
  localparam logic [7:0] REG_TILE_LOW         = 8'h21;
  localparam logic [7:0] REG_TILE_HIGH        = 8'h22;
  localparam logic [7:0] REG_TAP_BASE         = 8'h40;

  localparam logic [31:0] RESET_NOISE         = 32'h0000_0000;
  localparam logic [31:0] RESET_WEIGHTS       = 32'h0000_4040;
  localparam logic [31:0] RESET_CURVATURE_MIN = 32'h0000_0001;
  localparam logic [31:0] RESET_CONFIDENCE    = 32'h0001_0004;
  localparam logic [31:0] RESET_GAINS         = 32'h0000_0100;
  localparam logic [31:0] RESET_Z_BASE        = 32'h0002_0000;

  // ===========================================================================
  // Packet encoding
  // ===========================================================================

  function automatic logic [15:0] packet_check(logic [95:0] beat);
    return beat[95:80] ^ beat[79:64] ^ beat[63:48] ^ beat[47:32] ^ beat[31:16] ^ CHECK_SEED;
  endfunction

  function automatic logic [95:0] make_packet(logic [7:0] opcode, logic [7:0] address,
                                              logic [31:0] data, logic [15:0] reserved = 16'h0);
    logic [95:0] beat;
    beat = {PACKET_KEY, opcode, address, data, reserved, 16'h0};
    beat[15:0] = packet_check(beat);
    return beat;
  endfunction

  function automatic logic [31:0] swath_data(int first_tile, bit down);
    return {22'h0, down, first_tile[8:0]};
  endfunction

  // Writable bits by address
  function automatic logic [31:0] write_mask(logic [7:0] address, int taps);
    case (address)
      REG_NOISE:         return 32'h03FF_FFFF;
      REG_WEIGHTS:       return 32'h0000_FFFF;
      REG_CURVATURE_MIN: return 32'h001F_FFFF;
      REG_CONFIDENCE:    return 32'h1FFF_000F;
      REG_GAINS:         return 32'h03FF_03FF;
      REG_Z_BASE:        return 32'h0003_FFFF;
      REG_TILE_INDEX:    return 32'h0000_01FF;
      default: begin
        if (address >= REG_TAP_BASE && int'(address) < int'(REG_TAP_BASE) + taps)
          return 32'h0000_0FFF;
        return 32'h0;
      end
    endcase
  endfunction

  // ===========================================================================
  // Patch set
  // ===========================================================================

  class patch_set;
    logic [31:0] noise      = RESET_NOISE;
    logic [31:0] weights    = RESET_WEIGHTS;
    logic [31:0] curvature  = RESET_CURVATURE_MIN;
    logic [31:0] confidence = RESET_CONFIDENCE;
    logic [31:0] gains      = RESET_GAINS;
    logic [31:0] z_base     = RESET_Z_BASE;
    logic [31:0] taps [MAX_TAPS];

    function new();
      foreach (taps[i]) taps[i] = '0;
    endfunction

    function patch_set copy();
      patch_set other = new();
      other.noise      = noise;
      other.weights    = weights;
      other.curvature  = curvature;
      other.confidence = confidence;
      other.gains      = gains;
      other.z_base     = z_base;
      foreach (taps[i]) other.taps[i] = taps[i];
      return other;
    endfunction

    function int noise_tenengrad();  return int'(noise[15:0]);      endfunction
    function int noise_laplacian();  return int'(noise[25:16]);     endfunction
    function int weight_tenengrad(); return int'(weights[7:0]);     endfunction
    function int weight_laplacian(); return int'(weights[15:8]);    endfunction
    function int curvature_min();    return int'(curvature[20:0]);  endfunction
    function int confidence_shift(); return int'(confidence[3:0]);  endfunction
    function int least_weight();     return int'(confidence[28:16]); endfunction
    function int error_gain();       return int'(gains[9:0]);       endfunction
    function int swath_gain();       return int'(gains[25:16]);     endfunction
    function int base_height();      return int'(z_base[17:0]);     endfunction

    function int tap(int i);
      logic signed [11:0] value;
      value = taps[i][11:0];
      return int'(value);
    endfunction
  endclass

  // ===========================================================================
  // Segment fit, patch error and prediction
  // ===========================================================================

  function automatic int plane_metric(longint tenengrad_sum, longint laplacian_sum, patch_set set);
    longint metric;
    metric = (longint'(set.weight_tenengrad()) * (tenengrad_sum >> 12)
              + longint'(set.weight_laplacian()) * laplacian_sum) >> 8;
    return int'(metric);
  endfunction

  function automatic void segment_fit(int metric0, int metric1, int metric2, patch_set set,
                                      output int error, output int confidence);
    longint curvature;
    longint slope;
    longint magnitude;
    longint quotient;
    curvature = 2 * longint'(metric1) - longint'(metric0) - longint'(metric2);
    slope     = longint'(metric2) - longint'(metric0);
    error      = 0;
    confidence = 0;
    if (curvature > 0 && curvature >= longint'(set.curvature_min())) begin
      magnitude = (slope < 0) ? -slope : slope;
      quotient  = (magnitude * 512) / curvature;
      if (quotient > ERROR_LIMIT) quotient = ERROR_LIMIT;
      error      = (slope >= 0) ? int'(quotient) : -int'(quotient);
      confidence = int'(curvature >> set.confidence_shift());
      if (confidence > 255) confidence = 255;
    end
  endfunction

  function automatic void patch_mean(int errors [SEGMENTS], int confidences [SEGMENTS], patch_set set,
                                     output int mean, output int weight, output bit low);
    longint sum;
    longint magnitude;
    sum    = 0;
    weight = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      sum    += longint'(confidences[s]) * longint'(errors[s]);
      weight += confidences[s];
    end
    low = (weight == 0) || (weight < set.least_weight());
    if (low) begin
      mean = 0;
    end else begin
      magnitude = (sum < 0) ? -sum : sum;
      mean = int'(magnitude / longint'(weight));
      if (sum < 0) mean = -mean;
    end
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // ===========================================================================
  // Records and expectations
  // ===========================================================================

  typedef struct {
    logic [47:0] bytes;
    int          patch;
    int          segment;
    longint      close_cycle;
    bit          optional;
    bit          drop_ok;
  } record_t;

  typedef enum int {READ_FIXED, READ_ID, READ_COUNTER, READ_TILE} read_kind_t;

  typedef struct {
    logic [7:0]  address;
    read_kind_t  kind;
    logic [31:0] data;
    int          tile;
    bit          high;
    longint      request_cycle;
    bit          timed;
  } response_t;

  typedef struct {
    logic [17:0] z;
    int          patch;
    int          tile;
    longint      end_cycle;
    realtime     end_time;
    longint      line_cycles;
    longint      beats;
    int          error;
    int          weight;
  } command_t;

  function automatic logic [47:0] segment_record(int segment, int tile, int confidence, int error);
    logic [15:0] error_bits;
    logic [8:0]  tile_bits;
    logic [4:0]  segment_bits;
    logic [7:0]  confidence_bits;
    error_bits      = error[15:0];
    tile_bits       = tile[8:0];
    segment_bits    = segment[4:0];
    confidence_bits = confidence[7:0];
    return {3'b010, segment_bits, 7'b0, tile_bits[8], tile_bits[7:0], confidence_bits, error_bits};
  endfunction

  function automatic logic [47:0] response_record(logic [7:0] address, logic [31:0] data);
    return {RESPONSE_HEAD, address, data};
  endfunction

  // ===========================================================================
  // Reference of the block at its ports
  // ===========================================================================

  typedef enum int {FRONT_WAIT, FRONT_PATCH, FRONT_DONE} front_mode_t;

  class focus_reference;

    // Registers and counters
    int          taps_count = 8;
    patch_set    registers;
    logic [31:0] tile_index;
    int          count [7];
    int          slack [7];

    // Swath state and memories
    bit          swath_pending;
    int          pending_tile;
    bit          pending_down;
    bit          swath_valid;
    bit          swath_down;
    int          tile;
    int          history [MAX_TAPS];
    logic [63:0] height [TILES];
    logic [63:0] height_before [TILES];
    longint      height_cycle [TILES];
    int          swath_error [TILES];

    // Pixel front
    front_mode_t mode;
    bit          in_line;
    int          beat;
    int          line;
    longint      line_first_cycle;

    // Patch in progress
    byte unsigned pixels [PLANES][LINES][COLUMNS];
    patch_set    set;
    int          patch_id;
    int          patch_tile;
    bit          patch_in_swath;
    int          errors [SEGMENTS];
    int          confidences [SEGMENTS];
    int          curvatures [SEGMENTS];
    longint      patch_line_cycles;
    longint      patch_beats;

    // Expectations for the bench
    bit          read_outstanding;
    bit          drop_window;
    record_t     records [$];
    response_t   responses [$];
    command_t    commands [$];
    int          patches_completed;
    int          patches_abandoned;
    int          segments_without_vertex;
    int          segments_clamped;
    int          segments_full_confidence;
    int          heights_clamped;
    int          low_patches;
    int          last_weight;

    function new();
      registers = new();
      patch_id  = 0;
      reset();
    endfunction

    // Core reset
    function void reset();
      registers = new();
      tile_index = '0;
      foreach (count[i]) count[i] = 0;
      foreach (slack[i]) slack[i] = 0;
      swath_pending  = 0;
      swath_valid    = 0;
      swath_down     = 0;
      tile           = 0;
      foreach (history[i]) history[i] = 0;
      foreach (height[i]) begin
        height[i]        = '0;
        height_before[i] = '0;
        height_cycle[i]  = -1000000;
        swath_error[i]   = 0;
      end
      mode             = FRONT_WAIT;
      in_line          = 0;
      beat             = 0;
      line             = 0;
      read_outstanding = 0;
      records.delete();
      responses.delete();
    endfunction

    function void count_event(logic [7:0] address, int definite, int possible);
      count[address[2:0]] += definite;
      slack[address[2:0]] += possible;
      if (count[address[2:0]] > COUNTER_MAX) count[address[2:0]] = COUNTER_MAX;
    endfunction

    function int counter_high(logic [7:0] address);
      int high;
      high = count[address[2:0]] + slack[address[2:0]];
      return (high > COUNTER_MAX) ? COUNTER_MAX : high;
    endfunction

    // ------------------------------------------------------------------------
    // Beats taken by the pixel front
    // ------------------------------------------------------------------------

    function void take_beat(logic [95:0] data, bit line_start, bit patch_start,
                            longint cycle, realtime now);
      if (patch_start) begin
        if (in_line || mode == FRONT_PATCH) framing_error(cycle);
        start_patch();
        open_line(cycle);
        store_beat(data, cycle, now);
        return;
      end

      if (line_start) begin
        if (in_line) begin
          framing_error(cycle);
        end else if (mode == FRONT_DONE) begin
          framing_error(cycle);
        end else if (mode == FRONT_PATCH) begin
          line++;
        end
        open_line(cycle);
        store_beat(data, cycle, now);
        return;
      end

      if (in_line) store_beat(data, cycle, now);
      else take_packet(data, cycle);
    endfunction

    function void open_line(longint cycle);
      in_line          = 1;
      beat             = 0;
      line_first_cycle = cycle;
    endfunction

    function void framing_error(longint cycle);
      count_event(REG_FRAMING_ERRORS, 1, 0);
      if (mode == FRONT_PATCH) abandon_patch(cycle);
      mode = FRONT_WAIT;
    endfunction

    function void start_patch();
      mode = FRONT_PATCH;
      line = 0;
      patch_id++;
      set = registers.copy();
      if (swath_pending) begin
        swath_pending = 0;
        swath_valid   = 1;
        swath_down    = pending_down;
        tile          = pending_tile;
        foreach (history[i]) history[i] = 0;
      end else begin
        // After a core reset the tile counter is 0, so the first patch gets 1
        tile = swath_down ? (tile + TILES - 1) % TILES : (tile + 1) % TILES;
      end
      patch_tile        = tile;
      patch_in_swath    = swath_valid;
      patch_line_cycles = 0;
      patch_beats       = 0;
      foreach (errors[s]) begin
        errors[s]      = 0;
        confidences[s] = 0;
      end
    endfunction

    function void abandon_patch(longint cycle);
      foreach (records[i])
        if (records[i].patch == patch_id && records[i].close_cycle > cycle - 24)
          records[i].optional = 1;
      patches_abandoned++;
    endfunction

    function void store_beat(logic [95:0] data, longint cycle, realtime now);
      int closing;
      if (mode == FRONT_PATCH) begin
        for (int p = 0; p < PLANES; p++)
          for (int k = 0; k < 4; k++)
            pixels[p][line][4 * beat + k] = data[32 * p + 8 * k +: 8];
        if (line == LINES - 1) begin
          closing = -1;
          if (beat >= 8 && beat % 8 == 0) closing = beat / 8 - 1;
          if (beat == BEATS - 1) closing = SEGMENTS - 1;
          if (closing >= 0) close_segment(closing, cycle);
        end
      end

      beat++;
      if (beat < BEATS) return;

      in_line = 0;
      if (mode != FRONT_PATCH) return;
      patch_line_cycles += cycle - line_first_cycle + 1;
      patch_beats       += longint'(BEATS);
      if (line == LINES - 1) complete_patch(cycle, now);
    endfunction

    // ------------------------------------------------------------------------
    // Window energies and segment sums
    // ------------------------------------------------------------------------

    function void segment_sums(int plane, int segment, output longint tenengrad_sum,
                               output longint laplacian_sum);
      int first;
      int last;
      int gx;
      int gy;
      int tenengrad;
      int laplacian;
      int horizontal;
      int vertical;
      int noise_t;
      int noise_l;
      int p [3][3];
      first   = (segment == 0) ? 1 : 32 * segment;
      last    = (segment == SEGMENTS - 1) ? COLUMNS - 2 : 32 * segment + 31;
      noise_t = set.noise_tenengrad();
      noise_l = set.noise_laplacian();
      tenengrad_sum = 0;
      laplacian_sum = 0;
      for (int r = 1; r <= LINES - 2; r++) begin
        for (int c = first; c <= last; c++) begin
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++)
              p[i][j] = int'(pixels[plane][r - 1 + i][c - 1 + j]);
          gx = (p[0][2] + 2 * p[1][2] + p[2][2]) - (p[0][0] + 2 * p[1][0] + p[2][0]);
          gy = (p[2][0] + 2 * p[2][1] + p[2][2]) - (p[0][0] + 2 * p[0][1] + p[0][2]);
          tenengrad  = gx * gx + gy * gy;
          horizontal = 2 * p[1][1] - p[1][0] - p[1][2];
          vertical   = 2 * p[1][1] - p[0][1] - p[2][1];
          laplacian  = ((horizontal < 0) ? -horizontal : horizontal)
                     + ((vertical < 0) ? -vertical : vertical);
          if ((tenengrad >> 5) >= noise_t) tenengrad_sum += longint'(tenengrad);
          if (laplacian >= noise_l) laplacian_sum += longint'(laplacian);
        end
      end
    endfunction

    function void close_segment(int segment, longint cycle);
      longint tenengrad_sum;
      longint laplacian_sum;
      int metric [PLANES];
      record_t record;
      for (int p = 0; p < PLANES; p++) begin
        segment_sums(p, segment, tenengrad_sum, laplacian_sum);
        metric[p] = plane_metric(tenengrad_sum, laplacian_sum, set);
      end
      segment_fit(metric[0], metric[1], metric[2], set, errors[segment], confidences[segment]);
      curvatures[segment] = 2 * metric[1] - metric[0] - metric[2];
      if (confidences[segment] == 0 && errors[segment] == 0) segments_without_vertex++;
      if (longint'(errors[segment]) == ERROR_LIMIT || longint'(errors[segment]) == -ERROR_LIMIT) segments_clamped++;
      if (confidences[segment] == 255) segments_full_confidence++;

      record.bytes       = segment_record(segment, patch_tile, confidences[segment], errors[segment]);
      record.patch       = patch_id;
      record.segment     = segment;
      record.close_cycle = cycle;
      record.optional    = 0;
      record.drop_ok     = drop_window;
      records.push_back(record);
    endfunction

    // ------------------------------------------------------------------------
    // Patch error, prediction and tile update
    // ------------------------------------------------------------------------

    function void complete_patch(longint cycle, realtime now);
      int mean;
      int weight;
      bit low;
      mode = FRONT_DONE;
      patches_completed++;
      patch_mean(errors, confidences, set, mean, weight, low);
      last_weight = weight;
      if (low) low_patches++;

      // A patch outside a swath may or may not reach the confidence count
      if (!patch_in_swath) begin
        if (low) count_event(REG_LOW_CONFIDENCE, 0, 1);
        return;
      end
      if (low) count_event(REG_LOW_CONFIDENCE, 1, 0);
      predict(mean, weight, cycle, now);
    endfunction

    function void predict(int mean, int weight, longint cycle, realtime now);
      longint taps_sum;
      longint adjacent;
      longint step;
      longint z_old;
      longint z_new;
      longint slope;
      logic [15:0] slope_bits;
      logic [12:0] weight_bits;
      logic [17:0] z_bits;
      command_t command;
      int t;
      t = patch_tile;

      for (int i = MAX_TAPS - 1; i > 0; i--) history[i] = history[i - 1];
      history[0] = mean;
      taps_sum = 0;
      for (int i = 0; i < taps_count; i++)
        taps_sum += longint'(set.tap(i)) * longint'(history[i]);

      adjacent = longint'(swath_error[t]);
      step  = ((longint'(set.error_gain()) * longint'(mean)) >>> 8)
            + (taps_sum >>> 10)
            + ((longint'(set.swath_gain()) * adjacent) >>> 8);
      z_old = height[t][47] ? longint'(height[t][17:0]) : longint'(set.base_height());
      z_new = clamp(z_old + step, 0, Z_LIMIT);
      if (z_new != z_old + step) heights_clamped++;
      slope = clamp(z_new - z_old, -32768, 32767);

      slope_bits  = slope[15:0];
      weight_bits = weight[12:0];
      z_bits      = z_new[17:0];
      height_before[t] = height[t];
      height[t]        = {16'b0, 1'b1, weight_bits, slope_bits, z_bits};
      height_cycle[t]  = cycle;
      swath_error[t]   = mean;

      command.z           = z_bits;
      command.patch       = patch_id;
      command.tile        = t;
      command.end_cycle   = cycle;
      command.end_time    = now;
      command.line_cycles = patch_line_cycles;
      command.beats       = patch_beats;
      command.error       = mean;
      command.weight      = weight;
      commands.push_back(command);
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function void take_packet(logic [95:0] data, longint cycle);
      logic [7:0]  opcode;
      logic [7:0]  address;
      logic [31:0] value;
      opcode  = data[79:72];
      address = data[71:64];
      value   = data[63:32];
      if (data[95:80] != PACKET_KEY || data[15:0] != packet_check(data)
          || !(opcode inside {OP_WRITE, OP_READ, OP_SWATH})) begin
        count_event(REG_BAD_PACKETS, 1, 0);
        return;
      end

      case (opcode)
        OP_WRITE: write_register(address, value);
        OP_READ:  read_register(address, cycle);
        default: begin
          swath_pending = 1;
          pending_tile  = int'(value[8:0]);
          pending_down  = value[9];
        end
      endcase
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] value);
      logic [31:0] masked;
      masked = value & write_mask(address, taps_count);
      case (address)
        REG_NOISE:         registers.noise      = masked;
        REG_WEIGHTS:       registers.weights    = masked;
        REG_CURVATURE_MIN: registers.curvature  = masked;
        REG_CONFIDENCE:    registers.confidence = masked;
        REG_GAINS:         registers.gains      = masked;
        REG_Z_BASE:        registers.z_base     = masked;
        REG_TILE_INDEX:    tile_index           = masked;
        default:
          if (write_mask(address, taps_count) != 0)
            registers.taps[int'(address) - int'(REG_TAP_BASE)] = masked;
      endcase
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_NOISE:         return registers.noise;
        REG_WEIGHTS:       return registers.weights;
        REG_CURVATURE_MIN: return registers.curvature;
        REG_CONFIDENCE:    return registers.confidence;
        REG_GAINS:         return registers.gains;
        REG_Z_BASE:        return registers.z_base;
        REG_TILE_INDEX:    return tile_index;
        default: begin
          if (write_mask(address, taps_count) != 0)
            return registers.taps[int'(address) - int'(REG_TAP_BASE)];
          return 32'h0;
        end
      endcase
    endfunction

    function void read_register(logic [7:0] address, longint cycle);
      response_t response;
      if (read_outstanding) begin
        count_event(REG_IGNORED_READS, 1, 0);
        return;
      end
      read_outstanding       = 1;
      response.address       = address;
      response.request_cycle = cycle;
      response.tile          = 0;
      response.high          = 0;
      response.timed         = 0;
      if (address == REG_ID) begin
        response.kind = READ_ID;
        response.data = {16'hF0C5, 8'h01, 8'(taps_count)};
      end else if (address >= REG_BAD_PACKETS && address <= REG_DROPPED_COMMANDS) begin
        response.kind = READ_COUNTER;
        response.data = 32'(count[address[2:0]]);
      end else if (address == REG_TILE_LOW || address == REG_TILE_HIGH) begin
        response.kind = READ_TILE;
        response.tile = int'(tile_index[8:0]);
        response.high = (address == REG_TILE_HIGH);
        response.data = response.high ? height[response.tile][63:32] : height[response.tile][31:0];
      end else begin
        response.kind = READ_FIXED;
        response.data = register_value(address);
      end
      responses.push_back(response);
    endfunction

    // A tile read that meets the update of its tile may see either word
    function bit tile_word_matches(int tile_number, bit high, longint request_cycle,
                                   logic [31:0] seen);
      logic [63:0] now_word;
      logic [63:0] old_word;
      now_word = height[tile_number];
      old_word = height_before[tile_number];
      if (seen == (high ? now_word[63:32] : now_word[31:0])) return 1;
      if (height_cycle[tile_number] >= request_cycle - 100
          && seen == (high ? old_word[63:32] : old_word[31:0])) return 1;
      return 0;
    endfunction

  endclass

endpackage
