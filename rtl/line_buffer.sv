// ============================================================================
// line_buffer.sv : two previous lines of one plane
// ============================================================================

module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_pixels,
  input  logic [7:0]  beat_index,
  input  logic [3:0]  beat_line,
  input  logic        patch_abort,
  output logic        row_valid,
  output logic [7:0]  row_index,
  output logic [3:0]  row_line,
  output logic [31:0] row_top,
  output logic [31:0] row_middle,
  output logic [31:0] row_bottom,
  output logic        busy
);

  import focus_pkg::*;

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [7:0]  read_index;
  logic [3:0]  read_line;
  logic [31:0] read_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_index  <= beat_index;
      read_line   <= beat_line;
      read_pixels <= beat_pixels;
    end
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  logic [31:0] top_word;
  logic [31:0] middle_word;
  logic        write_enable;

  // Line n-1, then the current line
  sram_2p_256x32 u_lb0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (row_index),
    .write_data    (row_bottom),
    .read_enable   (read_valid),
    .read_address  (read_index),
    .read_data     (middle_word)
  );

  // Line n-2, then line n-1
  sram_2p_256x32 u_lb1 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (row_index),
    .write_data    (row_middle),
    .read_enable   (read_valid),
    .read_address  (read_index),
    .read_data     (top_word)
  );

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  logic        fetch_valid;
  logic [7:0]  fetch_index;
  logic [3:0]  fetch_line;
  logic [31:0] fetch_pixels;
  logic        write_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid & ~patch_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fetch_index  <= read_index;
      fetch_line   <= read_line;
      fetch_pixels <= read_pixels;
    end
  end

  // The macros have no collision logic. A line cut short can bring the read
  // of an address in the cycle that writes it, so that write is dropped; its
  // data belongs to an abandoned line.
  assign write_conflict = beat_valid & (beat_index == fetch_index);

  // --------------------------------------------------------------------------
  // Row stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      row_valid    <= fetch_valid & ~patch_abort;
      write_enable <= fetch_valid & ~patch_abort & ~write_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      row_index  <= fetch_index;
      row_line   <= fetch_line;
      row_top    <= top_word;
      row_middle <= middle_word;
      row_bottom <= fetch_pixels;
    end
  end

  assign busy = read_valid | fetch_valid | row_valid;

endmodule
