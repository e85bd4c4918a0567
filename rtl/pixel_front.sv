// ============================================================================
// pixel_front.sv : west port register, framing and beat decode
// ============================================================================

module pixel_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,
  input  logic [95:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_line_start,
  input  logic        pixel_patch_start,
  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic [7:0]  beat_index,
  output logic [3:0]  beat_line,
  output logic        beat_bank,
  output logic        line_active,
  output logic        patch_start,
  output logic        patch_abort,
  output logic        framing_error,
  output logic        packet_valid,
  output logic [95:0] packet_data
);

  import focus_pkg::*;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic        input_line_start;
  logic        input_patch_start;
  logic [95:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid       <= 1'b0;
      input_line_start  <= 1'b0;
      input_patch_start <= 1'b0;
    end else begin
      input_valid       <= pixel_valid;
      input_line_start  <= pixel_line_start;
      input_patch_start <= pixel_patch_start;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= pixel_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       line_open;
  logic       patch_open;
  logic       patch_complete;

  logic       take;
  logic       line_begin;
  logic       line_beat;
  logic       line_end;
  logic       next_line;
  logic       framing_event;
  logic       abort;
  logic [7:0] next_index;

  // The beat is qualified in the cycle after it was sampled, so the first
  // beat taken is the one sampled at the edge that raises clear_done.
  assign take       = input_valid & clear_done;
  assign line_begin = take & (input_line_start | input_patch_start);
  assign line_beat  = take & line_open & ~line_begin;
  assign next_index = beat_index + 8'd1;
  assign line_end   = line_beat & (&next_index);
  assign next_line  = patch_open & ~line_open;

  // Short line, seventeenth line, early patch start
  assign framing_event = line_begin & (line_open
                                     | (patch_complete & ~input_patch_start)
                                     | (patch_open & input_patch_start));

  // Nothing of a patch still in its line 0 has left the line buffers, while
  // the previous patch's last segments may still be in flight. Its loss is
  // therefore not signalled, to keep those segments.
  assign abort = framing_event & patch_open & (beat_line != 4'd0);

  // --------------------------------------------------------------------------
  // Line and patch tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open      <= 1'b0;
      line_active    <= 1'b0;
      patch_open     <= 1'b0;
      patch_complete <= 1'b0;
      beat_index     <= 8'd0;
      beat_line      <= 4'd0;
      beat_bank      <= 1'b0;
    end else if (line_begin) begin
      line_open      <= 1'b1;
      patch_complete <= 1'b0;
      beat_index     <= 8'd0;
      if (input_patch_start) begin
        line_active <= 1'b1;
        patch_open  <= 1'b1;
        beat_line   <= 4'd0;
        beat_bank   <= ~beat_bank;
      end else if (next_line) begin
        line_active <= 1'b1;
        beat_line   <= beat_line + 4'd1;
      end else begin
        line_active <= 1'b0;
        patch_open  <= 1'b0;
      end
    end else if (line_beat) begin
      beat_index <= next_index;
      if (line_end) begin
        line_open   <= 1'b0;
        line_active <= 1'b0;
        if (line_active && beat_line == 4'(LINES_PER_PATCH - 1)) begin
          patch_open     <= 1'b0;
          patch_complete <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      patch_start   <= 1'b0;
      patch_abort   <= 1'b0;
      framing_error <= 1'b0;
      packet_valid  <= 1'b0;
    end else begin
      beat_valid    <= (line_begin & (input_patch_start | next_line)) | (line_beat & line_active);
      patch_start   <= line_begin & input_patch_start;
      patch_abort   <= abort;
      framing_error <= framing_event;
      packet_valid  <= take & ~line_begin & ~line_open;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= input_data;
    end
  end

  // Pixel and packet beats share one data register
  assign packet_data = beat_data;

endmodule
