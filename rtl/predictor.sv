// ============================================================================
// predictor.sv : tap extrapolation, height-map update and z launch
// ============================================================================

module predictor #(
  parameter int PREDICTOR_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  output logic                         clear_done,

  input  logic                         set_load,
  input  logic [9:0]                   gain_error,
  input  logic [9:0]                   gain_swath,
  input  logic [17:0]                  z_base,
  input  logic [PREDICTOR_TAPS*12-1:0] taps,
  input  logic [8:0]                   patch_tile,
  input  logic                         patch_clear_history,
  input  logic                         patch_swath_valid,

  input  logic                         result_valid,
  input  logic [15:0]                  result_error,
  input  logic [12:0]                  result_weight,

  input  logic                         tile_read_request,
  input  logic [8:0]                   tile_read_index,
  input  logic                         tile_read_high,
  output logic                         tile_read_valid,
  output logic [31:0]                  tile_read_data,

  output logic                         launch,
  output logic [17:0]                  launch_z
);

  import focus_pkg::*;

  localparam int PRODUCT_W      = TAP_W + ERROR_W;
  localparam int TAP_SUM_W      = PRODUCT_W + $clog2(PREDICTOR_TAPS);
  localparam int GAIN_PRODUCT_W = GAIN_W + 1 + ERROR_W;
  localparam int HEIGHT_W       = 24;
  localparam int Z_MAX          = (1 << Z_W) - 1;
  localparam int SLOPE_MIN      = -32768;
  localparam int SLOPE_MAX      = 32767;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic predictor_busy;

  // Incoming pulses open the gate for the edge that takes them. The clock
  // also runs through the memory clear that follows a reset.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (set_load | result_valid | tile_read_request | predictor_busy),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Patch set and tap history
  // --------------------------------------------------------------------------

  // Patch set
  logic [GAIN_W-1:0]       set_gain_error;
  logic [GAIN_W-1:0]       set_gain_swath;
  logic [Z_W-1:0]          set_z_base;
  logic signed [TAP_W-1:0] set_tap [PREDICTOR_TAPS];
  logic [TILE_W-1:0]       set_tile;
  logic                    set_swath_valid;

  always_ff @(posedge gated_clk) begin
    if (set_load) begin
      set_gain_error <= gain_error;
      set_gain_swath <= gain_swath;
      set_z_base     <= z_base;
      set_tile       <= patch_tile;
      for (int i = 0; i < PREDICTOR_TAPS; i++) begin
        set_tap[i] <= taps[TAP_W*i +: TAP_W];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_swath_valid <= 1'b0;
    end else if (set_load) begin
      set_swath_valid <= patch_swath_valid;
    end
  end

  logic                      update_start;
  logic                      update_read;
  logic                      update_products;
  logic                      update_sums;
  logic                      update_clamp;
  logic signed [ERROR_W-1:0] patch_error;
  logic [WEIGHT_SUM_W-1:0]   patch_weight;
  logic signed [ERROR_W-1:0] history [1:PREDICTOR_TAPS-1];

  assign update_start = result_valid & set_swath_valid & clear_done;

  // Patch error and weight
  always_ff @(posedge gated_clk) begin
    if (update_start) begin
      patch_error  <= result_error;
      patch_weight <= result_weight;
    end
  end

  // Tap history
  always_ff @(posedge gated_clk) begin
    if (set_load && patch_clear_history) begin
      for (int i = 1; i < PREDICTOR_TAPS; i++) begin
        history[i] <= '0;
      end
    end else if (update_clamp) begin
      history[1] <= patch_error;
      for (int i = 2; i < PREDICTOR_TAPS; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update sequence
  // --------------------------------------------------------------------------

  // One flag for each cycle after the tile read is issued. The write follows
  // the launch, and tile reads wait until it has been issued.
  logic update_active;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_read     <= 1'b0;
      update_products <= 1'b0;
      update_sums     <= 1'b0;
      update_clamp    <= 1'b0;
      launch          <= 1'b0;
    end else begin
      update_read     <= update_start;
      update_products <= update_read;
      update_sums     <= update_products;
      update_clamp    <= update_sums;
      launch          <= update_clamp;
    end
  end

  assign update_active = update_read | update_products | update_sums | update_clamp | launch;

  // --------------------------------------------------------------------------
  // Reset clear
  // --------------------------------------------------------------------------

  logic [8:0] clear_count;

  // Words 0 to 255 are written on edges 4 to 259 after the reset input
  // rises, and clear_done follows on edge 260.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
      clear_done  <= clear_count == 9'(CLEAR_WORDS + 1);
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic           read_issue;
  logic [8:0]     read_index;
  logic [Z_W-1:0] z_new;
  logic [15:0]    slope;
  logic [31:0]    swath_merged;

  logic           height_enable [2];
  logic           height_write;
  logic           swath_enable;
  logic           swath_write;
  logic [7:0]     memory_address;
  logic [63:0]    height_write_data;
  logic [31:0]    swath_write_data;
  logic [63:0]    height_read_data [2];
  logic [31:0]    swath_read_data;

  // Every macro input comes from a register. The write data registers reset
  // to zero, which is what the clear writes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_enable[0]  <= 1'b0;
      height_enable[1]  <= 1'b0;
      height_write      <= 1'b0;
      swath_enable      <= 1'b0;
      swath_write       <= 1'b0;
      memory_address    <= 8'd0;
      height_write_data <= 64'd0;
      swath_write_data  <= 32'd0;
    end else if (!clear_done) begin
      height_enable[0]  <= !clear_count[8];
      height_enable[1]  <= !clear_count[8];
      height_write      <= 1'b1;
      swath_enable      <= !clear_count[8];
      swath_write       <= 1'b1;
      memory_address    <= clear_count[7:0];
    end else if (update_start) begin
      height_enable[0]  <= !set_tile[0];
      height_enable[1]  <= set_tile[0];
      height_write      <= 1'b0;
      swath_enable      <= 1'b1;
      swath_write       <= 1'b0;
      memory_address    <= set_tile[8:1];
    end else if (launch) begin
      height_enable[0]  <= !set_tile[0];
      height_enable[1]  <= set_tile[0];
      height_write      <= 1'b1;
      swath_enable      <= 1'b1;
      swath_write       <= 1'b1;
      memory_address    <= set_tile[8:1];
      height_write_data <= {16'd0, 1'b1, patch_weight, slope, z_new};
      swath_write_data  <= swath_merged;
    end else if (read_issue) begin
      height_enable[0]  <= !read_index[0];
      height_enable[1]  <= read_index[0];
      height_write      <= 1'b0;
      swath_enable      <= 1'b0;
      swath_write       <= 1'b0;
      memory_address    <= read_index[8:1];
    end else begin
      height_enable[0]  <= 1'b0;
      height_enable[1]  <= 1'b0;
      swath_enable      <= 1'b0;
    end
  end

  // Height banks and swath errors
  sram_1p_256x64 u_height0 (
    .clk          (gated_clk),
    .enable       (height_enable[0]),
    .write_enable (height_write),
    .address      (memory_address),
    .write_data   (height_write_data),
    .read_data    (height_read_data[0])
  );

  sram_1p_256x64 u_height1 (
    .clk          (gated_clk),
    .enable       (height_enable[1]),
    .write_enable (height_write),
    .address      (memory_address),
    .write_data   (height_write_data),
    .read_data    (height_read_data[1])
  );

  sram_1p_256x32 u_swath (
    .clk          (gated_clk),
    .enable       (swath_enable),
    .write_enable (swath_write),
    .address      (memory_address),
    .write_data   (swath_write_data),
    .read_data    (swath_read_data)
  );

  // The macro outputs settle late in the cycle, so every word is registered
  // on each edge, with no select in front, before it is used.
  logic [63:0] height_word [2];
  logic [31:0] swath_word;

  always_ff @(posedge gated_clk) begin
    height_word[0] <= height_read_data[0];
    height_word[1] <= height_read_data[1];
    swath_word     <= swath_read_data;
  end

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  // Stored height and swath error
  logic [Z_W-1:0]            z_old;
  logic signed [ERROR_W-1:0] swath_error;
  logic signed [ERROR_W-1:0] tap_input [PREDICTOR_TAPS];

  // A tile not written since the reset clear starts from the base height
  assign z_old       = height_word[set_tile[0]][TILE_WRITTEN] ? height_word[set_tile[0]][Z_W-1:0] : set_z_base;
  assign swath_error = set_tile[0] ? swath_word[31:16] : swath_word[15:0];

  always_comb begin
    tap_input[0] = patch_error;
    for (int i = 1; i < PREDICTOR_TAPS; i++) begin
      tap_input[i] = history[i];
    end
  end

  // Tap and error products
  logic signed [PRODUCT_W-1:0]      tap_product [PREDICTOR_TAPS];
  logic signed [GAIN_PRODUCT_W-1:0] error_product;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < PREDICTOR_TAPS; i++) begin
      tap_product[i] <= set_tap[i] * tap_input[i];
    end
    error_product <= $signed({1'b0, set_gain_error}) * patch_error;
  end

  // Tap sum
  logic signed [TAP_SUM_W-1:0] tap_sum_next;
  logic signed [TAP_SUM_W-1:0] tap_sum;

  always_comb begin
    tap_sum_next = '0;
    for (int i = 0; i < PREDICTOR_TAPS; i++) begin
      tap_sum_next = tap_sum_next + TAP_SUM_W'(tap_product[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    tap_sum <= tap_sum_next;
  end

  // Swath product and partial height
  logic signed [GAIN_PRODUCT_W-1:0] swath_product;
  logic signed [HEIGHT_W-1:0]       height_partial;

  always_ff @(posedge gated_clk) begin
    swath_product  <= $signed({1'b0, set_gain_swath}) * swath_error;
    height_partial <= $signed(HEIGHT_W'(z_old)) + HEIGHT_W'(error_product >>> 8) + HEIGHT_W'(tap_sum >>> 10);
  end

  // Clamped height
  logic signed [HEIGHT_W-1:0] height_sum;

  assign height_sum = height_partial + HEIGHT_W'(swath_product >>> 8);

  always_ff @(posedge gated_clk) begin
    if (update_clamp) begin
      if (height_sum < 0) begin
        z_new <= '0;
      end else if (height_sum > HEIGHT_W'(Z_MAX)) begin
        z_new <= Z_W'(Z_MAX);
      end else begin
        z_new <= height_sum[Z_W-1:0];
      end
    end
  end

  assign launch_z = z_new;

  // Slope and swath word for the write
  logic signed [Z_W:0] slope_wide;

  assign slope_wide = $signed({1'b0, z_new}) - $signed({1'b0, z_old});

  always_comb begin
    if (slope_wide < (Z_W+1)'(SLOPE_MIN)) begin
      slope = 16'(SLOPE_MIN);
    end else if (slope_wide > (Z_W+1)'(SLOPE_MAX)) begin
      slope = 16'(SLOPE_MAX);
    end else begin
      slope = slope_wide[15:0];
    end

    if (set_tile[0]) begin
      swath_merged = {patch_error, swath_word[15:0]};
    end else begin
      swath_merged = {swath_word[31:16], patch_error};
    end
  end

  // --------------------------------------------------------------------------
  // Tile reads
  // --------------------------------------------------------------------------

  logic read_pending;
  logic read_high;
  logic read_memory;
  logic read_output;
  logic read_capture;

  assign read_issue = read_pending & clear_done & ~update_start & ~update_active;

  // Only one tile read is outstanding, so the index holds until the answer
  always_ff @(posedge gated_clk) begin
    if (tile_read_request) begin
      read_index <= tile_read_index;
      read_high  <= tile_read_high;
    end

    if (read_capture) begin
      tile_read_data <= read_high ? height_word[read_index[0]][63:32] : height_word[read_index[0]][31:0];
    end
  end

  // Read pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_memory     <= 1'b0;
      read_output     <= 1'b0;
      read_capture    <= 1'b0;
      tile_read_valid <= 1'b0;
    end else begin
      read_pending    <= tile_read_request | (read_pending & ~read_issue);
      read_memory     <= read_issue;
      read_output     <= read_memory;
      read_capture    <= read_output;
      tile_read_valid <= read_capture;
    end
  end

  assign predictor_busy = ~clear_done | update_active | read_pending | read_memory
                        | read_output | read_capture | tile_read_valid
                        | height_enable[0] | height_enable[1] | swath_enable;

endmodule
