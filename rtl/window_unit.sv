// ============================================================================
// window_unit.sv : Tenengrad and modified Laplacian of four windows
// ============================================================================

module window_unit (
  input  logic             clk,
  input  logic             row_valid,
  input  logic [7:0]       row_index,
  input  logic [3:0]       row_line,
  input  logic [31:0]      row_top,
  input  logic [31:0]      row_middle,
  input  logic [31:0]      row_bottom,
  input  logic [15:0]      tenengrad_threshold,
  input  logic [9:0]       laplacian_threshold,
  output logic [3:0][20:0] window_tenengrad,
  output logic [3:0][9:0]  window_laplacian
);

  import focus_pkg::*;

  localparam int WINDOWS = 4;

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------

  logic [15:0]     previous_top;
  logic [15:0]     previous_middle;
  logic [15:0]     previous_bottom;
  logic [5:0][7:0] top;
  logic [5:0][7:0] middle;
  logic [5:0][7:0] bottom;

  // Columns 4b-2 and 4b-1 come from the previous beat of the same lines
  always_ff @(posedge clk) begin
    if (row_valid) begin
      previous_top    <= row_top[31:16];
      previous_middle <= row_middle[31:16];
      previous_bottom <= row_bottom[31:16];
    end
  end

  assign top    = {row_top, previous_top};
  assign middle = {row_middle, previous_middle};
  assign bottom = {row_bottom, previous_bottom};

  // --------------------------------------------------------------------------
  // Patch thresholds
  // --------------------------------------------------------------------------

  logic [15:0] tenengrad_limit;
  logic [9:0]  laplacian_limit;

  // Loaded at window line 1, after the previous patch has left the pipeline
  always_ff @(posedge clk) begin
    if (row_valid && row_line == 4'd2 && row_index == 8'd0) begin
      tenengrad_limit <= tenengrad_threshold;
      laplacian_limit <= laplacian_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Gradient stage
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0][9:0] gradient_x_next;
  logic [WINDOWS-1:0][9:0] gradient_y_next;
  logic [WINDOWS-1:0][8:0] laplacian_row_next;
  logic [WINDOWS-1:0][8:0] laplacian_column_next;

  for (genvar k = 0; k < WINDOWS; k++) begin : window
    logic [9:0] left_column;
    logic [9:0] right_column;
    logic [9:0] upper_row;
    logic [9:0] lower_row;
    logic [8:0] centre_twice;
    logic [8:0] row_sides;
    logic [8:0] column_sides;

    // Sobel column and row sums
    assign left_column  = 10'(top[k])   + {1'b0, middle[k], 1'b0}   + 10'(bottom[k]);
    assign right_column = 10'(top[k+2]) + {1'b0, middle[k+2], 1'b0} + 10'(bottom[k+2]);
    assign upper_row    = 10'(top[k])    + {1'b0, top[k+1], 1'b0}    + 10'(top[k+2]);
    assign lower_row    = 10'(bottom[k]) + {1'b0, bottom[k+1], 1'b0} + 10'(bottom[k+2]);

    // Second differences, each term at most 510
    assign centre_twice = {middle[k+1], 1'b0};
    assign row_sides    = 9'(middle[k]) + 9'(middle[k+2]);
    assign column_sides = 9'(top[k+1]) + 9'(bottom[k+1]);

    // Magnitudes
    assign gradient_x_next[k]       = (right_column >= left_column) ? right_column - left_column
                                                                    : left_column - right_column;
    assign gradient_y_next[k]       = (lower_row >= upper_row) ? lower_row - upper_row
                                                               : upper_row - lower_row;
    assign laplacian_row_next[k]    = (centre_twice >= row_sides) ? centre_twice - row_sides
                                                                  : row_sides - centre_twice;
    assign laplacian_column_next[k] = (centre_twice >= column_sides) ? centre_twice - column_sides
                                                                     : column_sides - centre_twice;
  end

  logic [WINDOWS-1:0][9:0] gradient_x;
  logic [WINDOWS-1:0][9:0] gradient_y;
  logic [WINDOWS-1:0][8:0] laplacian_row;
  logic [WINDOWS-1:0][8:0] laplacian_column;
  logic                    gradient_first;

  always_ff @(posedge clk) begin
    gradient_x       <= gradient_x_next;
    gradient_y       <= gradient_y_next;
    laplacian_row    <= laplacian_row_next;
    laplacian_column <= laplacian_column_next;
    gradient_first   <= (row_index == 8'd0);
  end

  // --------------------------------------------------------------------------
  // Square stage
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0][19:0] square_x;
  logic [WINDOWS-1:0][19:0] square_y;
  logic [WINDOWS-1:0][9:0]  laplacian;
  logic                     square_first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOWS; k++) begin
      square_x[k]  <= gradient_x[k] * gradient_x[k];
      square_y[k]  <= gradient_y[k] * gradient_y[k];
      laplacian[k] <= 10'(laplacian_row[k]) + 10'(laplacian_column[k]);
    end
    square_first <= gradient_first;
  end

  // --------------------------------------------------------------------------
  // Threshold stage
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0][TENENGRAD_W-1:0] tenengrad;
  logic [WINDOWS-1:0]                  on_line;
  logic [WINDOWS-1:0]                  tenengrad_counts;
  logic [WINDOWS-1:0]                  laplacian_counts;

  // Windows 0 and 1 of beat 0 are centred on columns -1 and 0
  assign on_line = square_first ? 4'b1100 : 4'b1111;

  always_comb begin
    for (int k = 0; k < WINDOWS; k++) begin
      tenengrad[k]        = TENENGRAD_W'(square_x[k]) + TENENGRAD_W'(square_y[k]);
      tenengrad_counts[k] = on_line[k] & (tenengrad[k][20:5] >= tenengrad_limit);
      laplacian_counts[k] = on_line[k] & (laplacian[k] >= laplacian_limit);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOWS; k++) begin
      window_tenengrad[k] <= tenengrad_counts[k] ? tenengrad[k] : '0;
      window_laplacian[k] <= laplacian_counts[k] ? laplacian[k] : '0;
    end
  end

endmodule
