// ============================================================================
// packet_unit.sv : packet decode, registers, counters and patch set
// ============================================================================

module packet_unit #(
  parameter int PREDICTOR_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        packet_valid,
  input  logic [95:0] packet_data,
  input  logic        patch_start,
  input  logic        set_load,

  input  logic        framing_error,
  input  logic        low_confidence,
  input  logic        tag_dropped,
  input  logic        command_dropped,

  output logic [15:0] tenengrad_threshold,
  output logic [9:0]  laplacian_threshold,
  output logic [7:0]  weight_tenengrad,
  output logic [7:0]  weight_laplacian,
  output logic [20:0] curvature_min,
  output logic [3:0]  confidence_shift,
  output logic [12:0] weight_min,
  output logic [9:0]  gain_error,
  output logic [9:0]  gain_swath,
  output logic [17:0] z_base,
  output logic [PREDICTOR_TAPS*12-1:0] taps,
  output logic [8:0]  patch_tile,
  output logic        patch_clear_history,
  output logic        patch_swath_valid,

  output logic        tile_read_request,
  output logic [8:0]  tile_read_index,
  output logic        tile_read_high,
  input  logic        tile_read_valid,
  input  logic [31:0] tile_read_data,

  input  logic        response_busy,
  output logic        response_valid,
  output logic [7:0]  response_address,
  output logic [31:0] response_data
);

  import focus_pkg::*;

  localparam int          COUNTERS   = 6;
  localparam logic [7:0]  TAP_END    = ADDR_TAP_BASE + 8'(PREDICTOR_TAPS);
  localparam logic [31:0] ID_VALUE   = {PACKET_KEY, 8'h01, 8'(PREDICTOR_TAPS)};
  localparam logic [15:0] COUNT_MAX  = 16'hFFFF;

  // Counter order follows the register map from BAD_PACKETS up
  localparam int BAD_PACKETS      = 0;
  localparam int FRAMING_ERRORS   = 1;
  localparam int LOW_CONFIDENCE   = 2;
  localparam int DROPPED_TAGS     = 3;
  localparam int IGNORED_READS    = 4;
  localparam int DROPPED_COMMANDS = 5;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [15:0] packet_check;
  logic [7:0]  packet_opcode;
  logic [7:0]  packet_address;
  logic        packet_good;
  logic        packet_known;
  logic        packet_writable;

  logic        config_write;
  logic        decoded_read;
  logic        decoded_swath;
  logic        decoded_bad;
  logic [7:0]  decoded_address;
  logic [28:0] decoded_data;

  assign packet_check = packet_data[95:80] ^ packet_data[79:64] ^ packet_data[63:48]
                      ^ packet_data[47:32] ^ packet_data[31:16] ^ CHECK_SEED;

  assign packet_opcode  = packet_data[79:72];
  assign packet_address = packet_data[71:64];
  assign packet_good    = packet_data[95:80] == PACKET_KEY && packet_data[15:0] == packet_check;
  assign packet_known   = packet_opcode inside {OP_WRITE, OP_READ, OP_SWATH};

  assign packet_writable = packet_address inside {ADDR_NOISE, ADDR_WEIGHTS, ADDR_CURVATURE_MIN,
                                                  ADDR_CONFIDENCE, ADDR_GAINS, ADDR_Z_BASE, ADDR_TILE_INDEX}
                        || (packet_address >= ADDR_TAP_BASE && packet_address < TAP_END);

  // Writes to read-only or unused addresses never open the register clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write  <= 1'b0;
      decoded_read  <= 1'b0;
      decoded_swath <= 1'b0;
      decoded_bad   <= 1'b0;
    end else begin
      config_write  <= packet_valid && packet_good && packet_opcode == OP_WRITE && packet_writable;
      decoded_read  <= packet_valid && packet_good && packet_opcode == OP_READ;
      decoded_swath <= packet_valid && packet_good && packet_opcode == OP_SWATH;
      decoded_bad   <= packet_valid && !(packet_good && packet_known);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      decoded_address <= packet_address;
      decoded_data    <= packet_data[60:32];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic                     config_clk;
  logic                     config_enable;
  logic [25:0]              shadow_noise;
  logic [15:0]              shadow_weights;
  logic [20:0]              shadow_curvature_min;
  logic [3:0]               shadow_confidence_shift;
  logic [12:0]              shadow_weight_min;
  logic [9:0]               shadow_gain_error;
  logic [9:0]               shadow_gain_swath;
  logic [Z_W-1:0]           shadow_z_base;
  logic [TILE_W-1:0]        tile_index;
  logic [TAP_W-1:0]         shadow_taps [PREDICTOR_TAPS];

  // Open the gate during reset as well, so that a two-state simulator, which
  // sees no reset edge at time zero, still loads the reset values.
  assign config_enable = config_write || !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // The write enable is kept inside the gated clock because test mode holds the gate open
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_noise            <= RESET_NOISE[25:0];
      shadow_weights          <= RESET_WEIGHTS[15:0];
      shadow_curvature_min    <= RESET_CURVATURE_MIN[20:0];
      shadow_confidence_shift <= RESET_CONFIDENCE[3:0];
      shadow_weight_min       <= RESET_CONFIDENCE[28:16];
      shadow_gain_error       <= RESET_GAINS[9:0];
      shadow_gain_swath       <= RESET_GAINS[25:16];
      shadow_z_base           <= RESET_Z_BASE[Z_W-1:0];
      tile_index              <= '0;
      for (int i = 0; i < PREDICTOR_TAPS; i++) begin
        shadow_taps[i] <= '0;
      end
    end else if (config_write) begin
      case (decoded_address)
        ADDR_NOISE: begin
          shadow_noise <= decoded_data[25:0];
        end
        ADDR_WEIGHTS: begin
          shadow_weights <= decoded_data[15:0];
        end
        ADDR_CURVATURE_MIN: begin
          shadow_curvature_min <= decoded_data[20:0];
        end
        ADDR_CONFIDENCE: begin
          shadow_confidence_shift <= decoded_data[3:0];
          shadow_weight_min       <= decoded_data[28:16];
        end
        ADDR_GAINS: begin
          shadow_gain_error <= decoded_data[9:0];
          shadow_gain_swath <= decoded_data[25:16];
        end
        ADDR_Z_BASE: begin
          shadow_z_base <= decoded_data[Z_W-1:0];
        end
        ADDR_TILE_INDEX: begin
          tile_index <= decoded_data[8:0];
        end
        default: begin
        end
      endcase

      for (int i = 0; i < PREDICTOR_TAPS; i++) begin
        if (decoded_address == ADDR_TAP_BASE + 8'(i)) begin
          shadow_taps[i] <= decoded_data[TAP_W-1:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Patch set and swath state
  // --------------------------------------------------------------------------

  logic              patch_capture;
  logic              set_load_seen;
  logic              swath_pending;
  logic [TILE_W-1:0] swath_first_tile;
  logic              swath_down;
  logic              patch_down;

  // Capture one cycle after the patch start so that a packet in the beat just
  // before it has passed both decode stages and is part of the set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_capture <= 1'b0;
    end else begin
      patch_capture <= patch_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tenengrad_threshold <= RESET_NOISE[15:0];
      laplacian_threshold <= RESET_NOISE[25:16];
      weight_tenengrad    <= RESET_WEIGHTS[7:0];
      weight_laplacian    <= RESET_WEIGHTS[15:8];
      curvature_min       <= RESET_CURVATURE_MIN[20:0];
      confidence_shift    <= RESET_CONFIDENCE[3:0];
      weight_min          <= RESET_CONFIDENCE[28:16];
      gain_error          <= RESET_GAINS[9:0];
      gain_swath          <= RESET_GAINS[25:16];
      z_base              <= RESET_Z_BASE[Z_W-1:0];
      taps                <= '0;
    end else if (patch_capture) begin
      tenengrad_threshold <= shadow_noise[15:0];
      laplacian_threshold <= shadow_noise[25:16];
      weight_tenengrad    <= shadow_weights[7:0];
      weight_laplacian    <= shadow_weights[15:8];
      curvature_min       <= shadow_curvature_min;
      confidence_shift    <= shadow_confidence_shift;
      weight_min          <= shadow_weight_min;
      gain_error          <= shadow_gain_error;
      gain_swath          <= shadow_gain_swath;
      z_base              <= shadow_z_base;
      for (int i = 0; i < PREDICTOR_TAPS; i++) begin
        taps[i*TAP_W +: TAP_W] <= shadow_taps[i];
      end
    end
  end

  // Pending swath start
  always_ff @(posedge clk) begin
    if (decoded_swath) begin
      swath_first_tile <= decoded_data[TILE_W-1:0];
      swath_down       <= decoded_data[9];
    end
  end

  // A set load in the capture cycle belongs to the patch that is ending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_pending       <= 1'b0;
      set_load_seen       <= 1'b0;
      patch_tile          <= '0;
      patch_down          <= 1'b0;
      patch_clear_history <= 1'b0;
      patch_swath_valid   <= 1'b0;
    end else begin
      swath_pending <= decoded_swath || (swath_pending && !patch_capture);
      set_load_seen <= !patch_capture && (set_load_seen || set_load);

      if (patch_capture) begin
        if (swath_pending) begin
          patch_tile          <= swath_first_tile;
          patch_down          <= swath_down;
          patch_clear_history <= 1'b1;
          patch_swath_valid   <= 1'b1;
        end else begin
          patch_tile          <= patch_down ? patch_tile - 9'd1 : patch_tile + 9'd1;
          patch_clear_history <= patch_clear_history && !set_load_seen && !set_load;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] events;
  logic [15:0]         counters [COUNTERS];
  logic                read_ignored;

  assign events[BAD_PACKETS]      = decoded_bad;
  assign events[FRAMING_ERRORS]   = framing_error;
  assign events[LOW_CONFIDENCE]   = low_confidence;
  assign events[DROPPED_TAGS]     = tag_dropped;
  assign events[IGNORED_READS]    = read_ignored;
  assign events[DROPPED_COMMANDS] = command_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (events[i] && counters[i] != COUNT_MAX) begin
          counters[i] <= counters[i] + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_blocked;
  logic        read_accepted;
  logic        tile_address;
  logic        tile_pending;

  always_comb begin
    read_value = '0;
    case (decoded_address)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_BAD_PACKETS:      read_value = {16'd0, counters[BAD_PACKETS]};
      ADDR_FRAMING_ERRORS:   read_value = {16'd0, counters[FRAMING_ERRORS]};
      ADDR_LOW_CONFIDENCE:   read_value = {16'd0, counters[LOW_CONFIDENCE]};
      ADDR_DROPPED_TAGS:     read_value = {16'd0, counters[DROPPED_TAGS]};
      ADDR_IGNORED_READS:    read_value = {16'd0, counters[IGNORED_READS]};
      ADDR_DROPPED_COMMANDS: read_value = {16'd0, counters[DROPPED_COMMANDS]};
      ADDR_NOISE:            read_value = {6'd0, shadow_noise};
      ADDR_WEIGHTS:          read_value = {16'd0, shadow_weights};
      ADDR_CURVATURE_MIN:    read_value = {11'd0, shadow_curvature_min};
      ADDR_CONFIDENCE:       read_value = {3'd0, shadow_weight_min, 12'd0, shadow_confidence_shift};
      ADDR_GAINS:            read_value = {6'd0, shadow_gain_swath, 6'd0, shadow_gain_error};
      ADDR_Z_BASE:           read_value = {14'd0, shadow_z_base};
      ADDR_TILE_INDEX:       read_value = {23'd0, tile_index};
      default: begin
      end
    endcase

    for (int i = 0; i < PREDICTOR_TAPS; i++) begin
      if (decoded_address == ADDR_TAP_BASE + 8'(i)) begin
        read_value = {20'd0, shadow_taps[i]};
      end
    end
  end

  // The response pulse itself counts as busy because the tag unit marks its
  // slot full only from the following cycle.
  assign read_blocked  = response_busy || response_valid || tile_pending;
  assign read_accepted = decoded_read && !read_blocked;
  assign read_ignored  = decoded_read && read_blocked;
  assign tile_address  = decoded_address == ADDR_TILE_LOW || decoded_address == ADDR_TILE_HIGH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid    <= 1'b0;
      tile_read_request <= 1'b0;
      tile_read_index   <= '0;
      tile_read_high    <= 1'b0;
      tile_pending      <= 1'b0;
    end else begin
      response_valid    <= (read_accepted && !tile_address) || (tile_pending && tile_read_valid);
      tile_read_request <= read_accepted && tile_address;

      if (read_accepted && tile_address) begin
        tile_read_index <= tile_index;
        tile_read_high  <= decoded_address == ADDR_TILE_HIGH;
        tile_pending    <= 1'b1;
      end else if (tile_read_valid) begin
        tile_pending    <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (read_accepted) begin
      response_address <= decoded_address;
    end

    if (read_accepted && !tile_address) begin
      response_data <= read_value;
    end else if (tile_pending && tile_read_valid) begin
      response_data <= tile_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks sample on the falling edge, after the first reset edge has
  // cleared the unknown start state, so they need no reset term.
  //
  // A patch start beat is never a packet, so the two meet only if the pixel
  // front gives them different latencies, which would break the capture order.
  always @(negedge clk) begin
    assert (!(packet_valid && patch_start))
      else $error("packet and patch start in one cycle");
    assert (!(tile_read_valid && !tile_pending))
      else $error("tile read data without a request");
  end

endmodule
