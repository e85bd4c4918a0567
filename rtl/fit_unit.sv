// ============================================================================
// fit_unit.sv : parabola vertex fit and patch error mean
// ============================================================================

module fit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        patch_abort,

  input  logic        final_valid,
  input  logic [4:0]  final_segment,
  input  logic [95:0] final_tenengrad,
  input  logic [95:0] final_laplacian,

  input  logic [7:0]  weight_tenengrad,
  input  logic [7:0]  weight_laplacian,
  input  logic [20:0] curvature_min,
  input  logic [3:0]  confidence_shift,
  input  logic [12:0] weight_min,
  input  logic [8:0]  patch_tile,
  output logic        set_load,

  output logic        record_valid,
  output logic [4:0]  record_segment,
  output logic [8:0]  record_tile,
  output logic [7:0]  record_confidence,
  output logic [15:0] record_error,

  output logic        result_valid,
  output logic [15:0] result_error,
  output logic [12:0] result_weight,
  output logic        low_confidence
);

  import focus_pkg::*;

  localparam int PLANES           = 3;
  localparam int TENENGRAD_HIGH_W = 18;
  localparam int LAPLACIAN_SUM_W  = 19;
  localparam int CURVATURE_W      = METRIC_W + 2;
  localparam int SLOPE_TERM_W     = METRIC_W + 1;
  localparam int DIVIDEND_W       = METRIC_W + 9;
  localparam int DIVISOR_W        = METRIC_W + 1;
  localparam int PATCH_SUM_W      = 28;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic fit_busy;

  // The incoming segment and abort open the gate for the edge that takes them
  clock_gate u_gate (
    .clk         (clk),
    .enable      (final_valid | patch_abort | fit_busy),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Patch framing and patch set
  // --------------------------------------------------------------------------

  logic patch_open;
  logic segment_take;
  logic patch_kill;

  // An abort clears only a patch that is still open, so the tail of a
  // complete patch always finishes. A patch opens on segment 0 only, which
  // keeps a late segment of an aborted patch from starting a new one.
  assign patch_kill   = patch_abort & patch_open;
  assign segment_take = final_valid & ~patch_abort & (patch_open | (final_segment == 5'd0));
  assign set_load     = segment_take & ~patch_open;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_open <= 1'b0;
    end else if (patch_kill) begin
      patch_open <= 1'b0;
    end else if (segment_take) begin
      patch_open <= final_segment != 5'd31;
    end
  end

  // Patch set
  logic [7:0]  set_weight_tenengrad;
  logic [7:0]  set_weight_laplacian;
  logic [20:0] set_curvature_min;
  logic [3:0]  set_confidence_shift;
  logic [12:0] set_weight_min;
  logic [8:0]  set_tile;

  always_ff @(posedge gated_clk) begin
    if (set_load) begin
      set_weight_tenengrad <= weight_tenengrad;
      set_weight_laplacian <= weight_laplacian;
      set_curvature_min    <= curvature_min;
      set_confidence_shift <= confidence_shift;
      set_weight_min       <= weight_min;
      set_tile             <= patch_tile;
    end
  end

  // --------------------------------------------------------------------------
  // Plane metrics
  // --------------------------------------------------------------------------

  // Input capture
  logic                        input_valid;
  logic [4:0]                  input_segment;
  logic [TENENGRAD_HIGH_W-1:0] tenengrad_high [PLANES];
  logic [LAPLACIAN_SUM_W-1:0]  laplacian_sum  [PLANES];

  // Tenengrad sums stay below 2^30 and Laplacian sums below 2^19, so the
  // upper bits of both buses are always zero and are not taken.
  always_ff @(posedge gated_clk) begin
    input_segment <= final_segment;
    for (int p = 0; p < PLANES; p++) begin
      tenengrad_high[p] <= final_tenengrad[32*p+12 +: TENENGRAD_HIGH_W];
      laplacian_sum[p]  <= final_laplacian[32*p +: LAPLACIAN_SUM_W];
    end
  end

  // Weighted metric per plane
  logic [TENENGRAD_HIGH_W+7:0] tenengrad_weighted [PLANES];
  logic [LAPLACIAN_SUM_W+7:0]  laplacian_weighted [PLANES];
  logic [METRIC_W+7:0]         weighted_sum       [PLANES];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      tenengrad_weighted[p] = set_weight_tenengrad * tenengrad_high[p];
      laplacian_weighted[p] = set_weight_laplacian * laplacian_sum[p];
      weighted_sum[p]       = (METRIC_W+8)'(tenengrad_weighted[p]) + (METRIC_W+8)'(laplacian_weighted[p]);
    end
  end

  logic                metric_valid;
  logic [4:0]          metric_segment;
  logic [METRIC_W-1:0] metric [PLANES];

  always_ff @(posedge gated_clk) begin
    metric_segment <= input_segment;
    for (int p = 0; p < PLANES; p++) begin
      metric[p] <= weighted_sum[p][METRIC_W+7:8];
    end
  end

  // --------------------------------------------------------------------------
  // Curvature and vertex test
  // --------------------------------------------------------------------------

  // Curvature and slope terms
  logic                           shape_valid;
  logic [4:0]                     shape_segment;
  logic signed [CURVATURE_W-1:0]  curvature;
  logic signed [SLOPE_TERM_W-1:0] slope_term;

  always_ff @(posedge gated_clk) begin
    shape_segment <= metric_segment;
    curvature     <= CURVATURE_W'({metric[1], 1'b0}) - CURVATURE_W'(metric[0]) - CURVATURE_W'(metric[2]);
    slope_term    <= SLOPE_TERM_W'(metric[2]) - SLOPE_TERM_W'(metric[0]);
  end

  // Vertex test and confidence
  logic                   has_vertex;
  logic [CURVATURE_W-1:0] confidence_wide;
  logic [7:0]             confidence_clamped;
  logic [METRIC_W-1:0]    slope_magnitude;

  always_comb begin
    has_vertex         = !curvature[CURVATURE_W-1]
                       && (curvature != '0)
                       && (curvature[CURVATURE_W-2:0] >= set_curvature_min);
    confidence_wide    = curvature >> set_confidence_shift;
    confidence_clamped = (confidence_wide > CURVATURE_W'(255)) ? 8'd255 : confidence_wide[7:0];
    slope_magnitude    = slope_term[SLOPE_TERM_W-1] ? METRIC_W'(-slope_term) : METRIC_W'(slope_term);
  end

  // Vertex stage
  logic       vertex_valid;
  logic [4:0] vertex_segment;
  logic       vertex_found;
  logic       vertex_negative;
  logic [7:0] vertex_confidence;

  always_ff @(posedge gated_clk) begin
    vertex_segment    <= shape_segment;
    vertex_found      <= has_vertex;
    vertex_negative   <= slope_term[SLOPE_TERM_W-1];
    vertex_confidence <= has_vertex ? confidence_clamped : 8'd0;
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // One divider serves both the vertex and the patch mean. The mean of a
  // patch starts three cycles after the vertex of its segment 31 is done, and
  // the next segment 0 comes a patch later.
  logic                    sums_final;
  logic [PATCH_SUM_W-1:0]  patch_sum;
  logic [WEIGHT_SUM_W-1:0] patch_weight;
  logic [DIVIDEND_W-1:0]   divide_dividend;
  logic [DIVISOR_W-1:0]    divide_divisor;
  logic [PATCH_SUM_W-2:0]  patch_magnitude;

  assign patch_magnitude = patch_sum[PATCH_SUM_W-1] ? (PATCH_SUM_W-1)'(-patch_sum) : patch_sum[PATCH_SUM_W-2:0];

  always_ff @(posedge gated_clk) begin
    if (shape_valid) begin
      divide_dividend <= {slope_magnitude, 9'd0};
      divide_divisor  <= curvature[CURVATURE_W-2:0];
    end else if (sums_final) begin
      divide_dividend <= DIVIDEND_W'(patch_magnitude);
      divide_divisor  <= DIVISOR_W'(patch_weight);
    end
  end

  logic        vertex_start;
  logic        mean_valid;
  logic        mean_low;
  logic        mean_start;
  logic        divide_busy;
  logic        divide_done;
  logic [13:0] divide_quotient;
  logic        divide_saturated;

  assign vertex_start = vertex_valid & vertex_found;
  assign mean_start   = mean_valid & ~mean_low;

  divider #(
    .DIVIDEND_W (DIVIDEND_W),
    .DIVISOR_W  (DIVISOR_W)
  ) u_divider (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .start     (vertex_start | mean_start),
    .dividend  (divide_dividend),
    .divisor   (divide_divisor),
    .busy      (divide_busy),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .saturated (divide_saturated)
  );

  // Divider free check
  always_ff @(posedge gated_clk) begin
    if (vertex_start) begin
      assert (!divide_busy) else $error("segment %0d found the vertex divider busy", vertex_segment);
    end
  end

  // --------------------------------------------------------------------------
  // Divide wait
  // --------------------------------------------------------------------------

  // Every segment waits out the divide time, with or without a vertex, so
  // that the records leave in segment order.
  logic       wait_valid;
  logic [2:0] wait_count;
  logic [4:0] wait_segment;
  logic       wait_found;
  logic       wait_negative;
  logic [7:0] wait_confidence;
  logic       wait_done;

  assign wait_done = wait_valid & (wait_count == 3'd6);

  always_ff @(posedge gated_clk) begin
    if (vertex_valid) begin
      wait_segment    <= vertex_segment;
      wait_found      <= vertex_found;
      wait_negative   <= vertex_negative;
      wait_confidence <= vertex_confidence;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
    end else if (vertex_valid) begin
      wait_count <= 3'd0;
    end else if (wait_valid) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Segment record
  // --------------------------------------------------------------------------

  logic [13:0] segment_magnitude;
  logic [21:0] record_product;
  logic        record_negative;
  logic        record_last;

  assign segment_magnitude = wait_found ? divide_quotient : 14'd0;

  always_ff @(posedge gated_clk) begin
    if (wait_done) begin
      record_segment    <= wait_segment;
      record_confidence <= wait_confidence;
      record_error      <= wait_negative ? -ERROR_W'(segment_magnitude) : ERROR_W'(segment_magnitude);
      record_product    <= wait_confidence * segment_magnitude;
      record_negative   <= wait_negative;
      record_last       <= wait_segment == 5'd31;
    end
  end

  assign record_tile = set_tile;

  // --------------------------------------------------------------------------
  // Patch mean
  // --------------------------------------------------------------------------

  // Patch sums
  always_ff @(posedge gated_clk) begin
    if (set_load) begin
      patch_sum    <= '0;
      patch_weight <= '0;
    end else if (record_valid) begin
      if (record_negative) begin
        patch_sum <= patch_sum - PATCH_SUM_W'(record_product);
      end else begin
        patch_sum <= patch_sum + PATCH_SUM_W'(record_product);
      end
      patch_weight <= patch_weight + WEIGHT_SUM_W'(record_confidence);
    end
  end

  // Mean operands and result
  logic mean_negative;
  logic mean_pending;

  always_ff @(posedge gated_clk) begin
    if (sums_final) begin
      mean_low      <= (patch_weight == '0) || (patch_weight < set_weight_min);
      mean_negative <= patch_sum[PATCH_SUM_W-1];
      result_weight <= patch_weight;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mean_valid && mean_low) begin
      result_error <= '0;
    end else if (mean_pending && divide_done) begin
      result_error <= mean_negative ? -ERROR_W'(divide_quotient) : ERROR_W'(divide_quotient);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mean_pending && divide_done) begin
      assert (!divide_saturated) else $error("patch mean beyond the error range");
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      metric_valid   <= 1'b0;
      shape_valid    <= 1'b0;
      vertex_valid   <= 1'b0;
      wait_valid     <= 1'b0;
      record_valid   <= 1'b0;
      sums_final     <= 1'b0;
      mean_valid     <= 1'b0;
      mean_pending   <= 1'b0;
      result_valid   <= 1'b0;
      low_confidence <= 1'b0;
    end else begin
      input_valid    <= segment_take;
      metric_valid   <= input_valid & ~patch_kill;
      shape_valid    <= metric_valid & ~patch_kill;
      vertex_valid   <= shape_valid & ~patch_kill;
      wait_valid     <= (vertex_valid | (wait_valid & ~wait_done)) & ~patch_kill;
      record_valid   <= wait_done & ~patch_kill;
      sums_final     <= record_valid & record_last & ~patch_kill;
      mean_valid     <= sums_final;
      mean_pending   <= mean_start | (mean_pending & ~divide_done);
      result_valid   <= (mean_valid & mean_low) | (mean_pending & divide_done);
      low_confidence <= mean_valid & mean_low;
    end
  end

  assign fit_busy = input_valid | metric_valid | shape_valid | vertex_valid
                  | wait_valid | record_valid | sums_final | mean_valid
                  | mean_pending | result_valid | divide_busy | divide_done;

endmodule
