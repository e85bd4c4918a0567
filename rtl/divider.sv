// ============================================================================
// divider.sv : radix-4 unsigned divider with saturating quotient
// ============================================================================

module divider #(
  parameter int DIVIDEND_W = 29,
  parameter int DIVISOR_W  = 21
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  busy,
  output logic                  done,
  output logic [13:0]           quotient,
  output logic                  saturated
);

  import focus_pkg::*;

  localparam int QUOTIENT_W = $clog2(ERROR_MAX + 1);
  localparam int HIGH_W     = DIVIDEND_W - QUOTIENT_W;
  localparam int COMPARE_W  = (HIGH_W > DIVISOR_W) ? HIGH_W : DIVISOR_W;
  localparam int STEPS      = QUOTIENT_W / 2;

  // --------------------------------------------------------------------------
  // Digit step
  // --------------------------------------------------------------------------

  // Restoring step
  function automatic logic [DIVISOR_W:0] restoring_step(
    input logic [DIVISOR_W-1:0] partial,
    input logic                 next_bit,
    input logic [DIVISOR_W-1:0] denominator
  );
    logic [DIVISOR_W:0] shifted;
    logic [DIVISOR_W:0] difference;

    shifted    = {partial, next_bit};
    difference = shifted - {1'b0, denominator};

    if (difference[DIVISOR_W]) begin
      restoring_step = {1'b0, shifted[DIVISOR_W-1:0]};
    end else begin
      restoring_step = {1'b1, difference[DIVISOR_W-1:0]};
    end
  endfunction

  // Partial remainder and digits
  logic [DIVISOR_W-1:0]  remainder;
  logic [QUOTIENT_W-1:0] digits;
  logic [DIVISOR_W-1:0]  divisor_held;
  logic [2:0]            steps_left;

  logic [DIVISOR_W-1:0]  step_remainder;
  logic [QUOTIENT_W-1:0] step_digits;
  logic [DIVISOR_W-1:0]  step_divisor;
  logic [DIVISOR_W:0]    first_half;
  logic [DIVISOR_W:0]    second_half;

  // The start edge already retires the first digit pair, so a new divide can
  // begin every seven cycles.
  always_comb begin
    if (start) begin
      step_remainder = DIVISOR_W'(dividend[DIVIDEND_W-1:QUOTIENT_W]);
      step_digits    = dividend[QUOTIENT_W-1:0];
      step_divisor   = divisor;
    end else begin
      step_remainder = remainder;
      step_digits    = digits;
      step_divisor   = divisor_held;
    end

    first_half  = restoring_step(step_remainder, step_digits[QUOTIENT_W-1], step_divisor);
    second_half = restoring_step(first_half[DIVISOR_W-1:0], step_digits[QUOTIENT_W-2], step_divisor);
  end

  // --------------------------------------------------------------------------
  // Operand and digit registers
  // --------------------------------------------------------------------------

  // Digit pair
  always_ff @(posedge clk) begin
    if (start || busy) begin
      remainder <= second_half[DIVISOR_W-1:0];
      digits    <= {step_digits[QUOTIENT_W-3:0], first_half[DIVISOR_W], second_half[DIVISOR_W]};
    end

    if (start) begin
      divisor_held <= divisor;
    end
  end

  // A quotient beyond 14 bits shows as a high part not below the divisor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (start) begin
      saturated <= COMPARE_W'(dividend[DIVIDEND_W-1:QUOTIENT_W]) >= COMPARE_W'(divisor);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= 3'd0;
    end else if (start) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      steps_left <= 3'(STEPS - 2);
    end else if (busy) begin
      busy       <= steps_left != 3'd0;
      done       <= steps_left == 3'd0;
      steps_left <= steps_left - 3'd1;
    end else begin
      done       <= 1'b0;
    end
  end

  assign quotient = digits | {QUOTIENT_W{saturated}};

endmodule
