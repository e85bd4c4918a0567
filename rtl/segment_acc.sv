// ============================================================================
// segment_acc.sv : segment line sums and patch sum update
// ============================================================================

module segment_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             row_valid,
  input  logic [7:0]       row_index,
  input  logic [3:0]       row_line,
  input  logic             patch_bank,
  input  logic             patch_abort,
  input  logic [3:0][20:0] window_tenengrad,
  input  logic [3:0][9:0]  window_laplacian,
  output logic             final_valid,
  output logic [4:0]       final_segment,
  output logic [31:0]      final_tenengrad,
  output logic [31:0]      final_laplacian,
  output logic             busy
);

  import focus_pkg::*;

  // A segment line holds at most 32 windows
  localparam int LINE_TENENGRAD_W = TENENGRAD_W + 5;
  localparam int LINE_LAPLACIAN_W = LAPLACIAN_W + 5;

  typedef struct packed {
    logic       segment_begin;
    logic       segment_close;
    logic [4:0] segment;
    logic       first_line;
    logic       final_line;
  } beat_info_t;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic       window_beat;
  logic       line_last;
  beat_info_t row_info;

  // Window lines 1 to 14 arrive with lines 2 to 15
  assign window_beat = row_valid & (row_line >= 4'd2);

  // Window 0 of a beat at a multiple of 8 closes the previous segment
  assign row_info.segment_begin = (row_index[2:0] == 3'd0);
  assign line_last              = (&row_index);
  assign row_info.segment_close = (row_info.segment_begin & (row_index != 8'd0)) | line_last;
  assign row_info.segment       = line_last ? 5'd31 : row_index[7:3] - 5'd1;
  assign row_info.first_line    = (row_line == 4'd2);
  assign row_info.final_line    = (row_line == 4'(LINES_PER_PATCH - 1));

  // --------------------------------------------------------------------------
  // Beat pipeline, in step with the window unit
  // --------------------------------------------------------------------------

  logic       gradient_valid;
  logic       square_valid;
  logic       energy_valid;
  beat_info_t gradient_info;
  beat_info_t square_info;
  beat_info_t energy_info;
  logic       bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      square_valid   <= 1'b0;
      energy_valid   <= 1'b0;
      bank           <= 1'b0;
    end else begin
      gradient_valid <= window_beat & ~patch_abort;
      square_valid   <= gradient_valid & ~patch_abort;
      energy_valid   <= square_valid & ~patch_abort;

      // Patch parity, taken at window line 1
      if (window_beat && row_info.first_line && row_index == 8'd0) begin
        bank <= patch_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_beat) begin
      gradient_info <= row_info;
    end
    if (gradient_valid) begin
      square_info <= gradient_info;
    end
    if (square_valid) begin
      energy_info <= square_info;
    end
  end

  // --------------------------------------------------------------------------
  // Segment line sums
  // --------------------------------------------------------------------------

  logic [LINE_TENENGRAD_W-1:0] running_tenengrad;
  logic [LINE_LAPLACIAN_W-1:0] running_laplacian;
  logic [LINE_TENENGRAD_W-1:0] tail_tenengrad;
  logic [LINE_LAPLACIAN_W-1:0] tail_laplacian;
  logic [LINE_TENENGRAD_W-1:0] closed_tenengrad;
  logic [LINE_LAPLACIAN_W-1:0] closed_laplacian;
  logic [LINE_TENENGRAD_W-1:0] joined_tenengrad;
  logic [LINE_LAPLACIAN_W-1:0] joined_laplacian;
  logic [LINE_TENENGRAD_W-1:0] close_tenengrad;
  logic [LINE_LAPLACIAN_W-1:0] close_laplacian;
  logic                        close_valid;
  logic [4:0]                  close_segment;
  logic                        close_first;
  logic                        close_final;

  // Windows 1 to 3 always belong to the segment of the beat
  assign tail_tenengrad = LINE_TENENGRAD_W'(window_tenengrad[1])
                        + LINE_TENENGRAD_W'(window_tenengrad[2])
                        + LINE_TENENGRAD_W'(window_tenengrad[3]);
  assign tail_laplacian = LINE_LAPLACIAN_W'(window_laplacian[1])
                        + LINE_LAPLACIAN_W'(window_laplacian[2])
                        + LINE_LAPLACIAN_W'(window_laplacian[3]);

  // A beat that begins a segment keeps its tail out of the closed sum
  assign joined_tenengrad = energy_info.segment_begin ? '0 : tail_tenengrad;
  assign joined_laplacian = energy_info.segment_begin ? '0 : tail_laplacian;
  assign closed_tenengrad = running_tenengrad + LINE_TENENGRAD_W'(window_tenengrad[0]) + joined_tenengrad;
  assign closed_laplacian = running_laplacian + LINE_LAPLACIAN_W'(window_laplacian[0]) + joined_laplacian;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      running_tenengrad <= energy_info.segment_begin ? tail_tenengrad : closed_tenengrad;
      running_laplacian <= energy_info.segment_begin ? tail_laplacian : closed_laplacian;
    end
    if (energy_valid && energy_info.segment_close) begin
      close_tenengrad <= closed_tenengrad;
      close_laplacian <= closed_laplacian;
      close_segment   <= energy_info.segment;
      close_first     <= energy_info.first_line;
      close_final     <= energy_info.final_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= energy_valid & energy_info.segment_close & ~patch_abort;
    end
  end

  // --------------------------------------------------------------------------
  // Patch sums
  // --------------------------------------------------------------------------

  logic             read_request;
  logic             sums_enable;
  logic             sums_write;
  logic [5:0]       sums_address;
  logic [63:0]      sums_data;
  logic [63:0]      sums_read;
  logic [63:0]      stored_sums;
  logic [SUM_W-1:0] base_tenengrad;
  logic [SUM_W-1:0] base_laplacian;

  // The old sum is read while the closing beat is still in the window unit,
  // so that it is registered when the line sum closes.
  assign read_request = gradient_valid & gradient_info.segment_close & ~gradient_info.first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_enable <= 1'b0;
      sums_write  <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      sums_enable <= read_request | (close_valid & ~patch_abort);
      sums_write  <= close_valid & ~patch_abort;
      final_valid <= close_valid & close_final & ~patch_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      sums_address <= {bank, close_segment};
    end else if (read_request) begin
      sums_address <= {bank, gradient_info.segment};
    end
  end

  sram_1p_64x64 u_sums (
    .clk          (clk),
    .enable       (sums_enable),
    .write_enable (sums_write),
    .address      (sums_address),
    .write_data   (sums_data),
    .read_data    (sums_read)
  );

  always_ff @(posedge clk) begin
    if (energy_valid && energy_info.segment_close && !energy_info.first_line) begin
      stored_sums <= sums_read;
    end
  end

  // Window line 1 starts the patch sum without a read
  assign base_tenengrad = close_first ? '0 : stored_sums[31:0];
  assign base_laplacian = close_first ? '0 : stored_sums[63:32];

  always_ff @(posedge clk) begin
    if (close_valid) begin
      sums_data[63:32] <= base_laplacian + SUM_W'(close_laplacian);
      sums_data[31:0]  <= base_tenengrad + SUM_W'(close_tenengrad);
    end
  end

  // The final sum leaves from the write register of the macro
  assign final_segment   = sums_address[4:0];
  assign final_tenengrad = sums_data[31:0];
  assign final_laplacian = sums_data[63:32];

  assign busy = gradient_valid | square_valid | energy_valid | close_valid | sums_enable;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Segments close at least seven beats apart, so a read never meets a write
  always_ff @(posedge clk) begin
    assert (!(read_request && close_valid))
      else $error("segment_acc: segment read meets a pending sum write");
  end

endmodule
