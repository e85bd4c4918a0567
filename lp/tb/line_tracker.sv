// =============================================================================
// line_tracker.sv : own line and patch tracking of the pixel port
// =============================================================================

module line_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_done,
  input  logic       pixel_valid,
  input  logic       pixel_line_start,
  input  logic       pixel_patch_start,
  output logic       beat_valid,
  output logic [7:0] beat_index,
  output logic [3:0] beat_line,
  output int         beat_patch,
  output logic       patch_abort,
  output logic       patch_done,
  output int         done_patch
);

  // ---------------------------------------------------------------------------
  // Framing state
  // ---------------------------------------------------------------------------

  logic sampled_valid;
  logic sampled_line_start;
  logic sampled_patch_start;

  bit in_line;
  bit line_counts;
  bit patch_open;
  bit patch_full;
  int line_number;
  int beat_number;
  int patch_serial;

  // ---------------------------------------------------------------------------
  // Cases seen
  // ---------------------------------------------------------------------------

  int patches_started;
  int patches_complete;
  int aborts;
  int short_lines;
  int short_lines_at_start;
  int seventeenth_lines;
  int early_starts;
  int packets;
  int gaps;
  int conflicts;

  // ---------------------------------------------------------------------------
  // Beat stage
  // ---------------------------------------------------------------------------

  // The output matches the beat stage of the pixel front: a port sample is
  // decoded at the next edge and presented after it.
  always @(posedge clk or negedge rst_n) begin
    bit take;
    bit begins;
    bit framing;
    if (!rst_n) begin
      sampled_valid       <= 1'b0;
      sampled_line_start  <= 1'b0;
      sampled_patch_start <= 1'b0;
      in_line     = 0;
      line_counts = 0;
      patch_open  = 0;
      patch_full  = 0;
      line_number = 0;
      beat_number = 0;
      beat_valid  <= 1'b0;
      beat_index  <= 8'd0;
      beat_line   <= 4'd0;
      patch_abort <= 1'b0;
      patch_done  <= 1'b0;
    end else begin
      take   = sampled_valid && clear_done;
      begins = take && (sampled_line_start || sampled_patch_start);
      beat_valid  <= 1'b0;
      patch_abort <= 1'b0;
      patch_done  <= 1'b0;

      if (begins) begin
        framing = in_line || (patch_full && !sampled_patch_start) || (patch_open && sampled_patch_start);
        if (in_line && line_counts) begin
          short_lines++;
          if (beat_number <= 1) short_lines_at_start++;
        end else if (!in_line && patch_full && !sampled_patch_start) begin
          seventeenth_lines++;
        end else if (!in_line && patch_open && sampled_patch_start) begin
          early_starts++;
        end
        if (framing && patch_open && line_number != 0) begin
          patch_abort <= 1'b1;
          aborts++;
        end

        if (sampled_patch_start) begin
          patch_serial++;
          patches_started++;
          patch_open  = 1;
          line_counts = 1;
          line_number = 0;
        end else if (patch_open && !in_line) begin
          line_counts = 1;
          line_number++;
        end else begin
          line_counts = 0;
          patch_open  = 0;
        end
        in_line     = 1;
        patch_full  = 0;
        beat_number = 0;
        beat_valid  <= line_counts;

      end else if (take && in_line) begin
        beat_number++;
        beat_valid <= line_counts;
        if (beat_number == 255) begin
          if (line_counts && line_number == 15) begin
            patch_open = 0;
            patch_full = 1;
            patch_done <= 1'b1;
            done_patch <= patch_serial;
            patches_complete++;
          end
          in_line     = 0;
          line_counts = 0;
        end

      end else if (take) begin
        packets++;
      end else if (in_line && line_counts) begin
        gaps++;
      end

      beat_index <= 8'(beat_number);
      beat_line  <= 4'(line_number);
      beat_patch <= patch_serial;
      sampled_valid       <= pixel_valid;
      sampled_line_start  <= pixel_line_start;
      sampled_patch_start <= pixel_patch_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Write conflicts
  // ---------------------------------------------------------------------------

  // A beat whose column equals that of the beat two cycles earlier is read in
  // the cycle that writes the earlier one. Only writes that no abort has
  // already cancelled are counted.
  logic [1:0] valid_history;
  logic [1:0] abort_history;
  logic [7:0] index_history [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= 2'b00;
      abort_history <= 2'b00;
    end else begin
      if (beat_valid && valid_history[1] && beat_index == index_history[1]
          && !abort_history[0] && !patch_abort)
        conflicts++;
      valid_history    <= {valid_history[0], beat_valid};
      abort_history    <= {abort_history[0], patch_abort};
      index_history[1] <= index_history[0];
      index_history[0] <= beat_index;
    end
  end

endmodule
