// ============================================================================
// tag_unit.sv : tag record buffer and east port
// ============================================================================

module tag_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [4:0]  record_segment,
  input  logic [8:0]  record_tile,
  input  logic [7:0]  record_confidence,
  input  logic [15:0] record_error,

  input  logic        response_valid,
  input  logic [7:0]  response_address,
  input  logic [31:0] response_data,
  output logic        response_busy,

  output logic        tag_dropped,

  output logic [7:0]  tag_data,
  output logic        tag_valid,
  output logic        tag_last,
  input  logic        tag_ready
);

  import focus_pkg::*;

  localparam int PLACES = 4;

  // --------------------------------------------------------------------------
  // Segment places
  // --------------------------------------------------------------------------

  // A place stays taken until the last byte of its record has moved
  logic [4:0]          place_segment    [PLACES];
  logic [TILE_W-1:0]   place_tile       [PLACES];
  logic [7:0]          place_confidence [PLACES];
  logic [ERROR_W-1:0]  place_error      [PLACES];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [PLACES-1:0]   place_taken;
  logic [PLACES-1:0]   push_place;
  logic [PLACES-1:0]   pop_place;
  logic                places_full;
  logic                push;
  logic                pop;

  logic                sending_response;
  logic                record_done;

  // A record that arrives on the edge that frees a place is still dropped,
  // which keeps tag_ready out of the drop decision.
  assign places_full = &place_taken;
  assign push        = record_valid && !places_full;
  assign tag_dropped = record_valid && places_full;

  assign record_done = tag_valid && tag_ready && tag_last;
  assign pop         = record_done && !sending_response;

  // A flag per place instead of a count, so that tag_ready never passes an adder
  assign push_place = push ? PLACES'(1) << write_pointer : '0;
  assign pop_place  = pop ? PLACES'(1) << read_pointer : '0;

  always_ff @(posedge clk) begin
    if (push) begin
      place_segment[write_pointer]    <= record_segment;
      place_tile[write_pointer]       <= record_tile;
      place_confidence[write_pointer] <= record_confidence;
      place_error[write_pointer]      <= record_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      place_taken   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      place_taken <= (place_taken | push_place) & ~pop_place;
    end
  end

  // --------------------------------------------------------------------------
  // Response slot
  // --------------------------------------------------------------------------

  logic [7:0]  slot_address;
  logic [31:0] slot_data;
  logic        response_full;

  always_ff @(posedge clk) begin
    if (response_valid) begin
      slot_address <= response_address;
      slot_data    <= response_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_full <= 1'b0;
    end else if (response_valid) begin
      response_full <= 1'b1;
    end else if (record_done && sending_response) begin
      response_full <= 1'b0;
    end
  end

  assign response_busy = response_full;

  // --------------------------------------------------------------------------
  // Next byte
  // --------------------------------------------------------------------------

  logic [39:0] head_record;
  logic [39:0] response_record;
  logic [39:0] current_record;
  logic [7:0]  following_byte;
  logic [2:0]  byte_index;
  logic        next_is_first;
  logic        segment_in_progress;
  logic [1:0]  next_pointer;
  logic        segment_waiting;
  logic        response_waiting;
  logic        start_response;
  logic        start_segment;
  logic [7:0]  next_byte;
  logic        advance;

  // Bytes 1 to 5 of the record on the port
  assign head_record     = {7'd0, place_tile[read_pointer], place_confidence[read_pointer], place_error[read_pointer]};
  assign response_record = {slot_address, slot_data};
  assign current_record  = sending_response ? response_record : head_record;

  always_comb begin
    case (byte_index)
      3'd0:    following_byte = current_record[39:32];
      3'd1:    following_byte = current_record[31:24];
      3'd2:    following_byte = current_record[23:16];
      3'd3:    following_byte = current_record[15:8];
      default: following_byte = current_record[7:0];
    endcase
  end

  // Record that starts when the present one ends
  assign next_is_first       = !tag_valid || tag_last;
  assign segment_in_progress = tag_valid && !sending_response;
  assign next_pointer        = read_pointer + 2'(segment_in_progress);
  assign segment_waiting     = place_taken[next_pointer];
  assign response_waiting    = response_full && !(tag_valid && sending_response);

  // A waiting response goes ahead of waiting segment records
  assign start_response = response_waiting;
  assign start_segment  = !response_waiting && segment_waiting;

  always_comb begin
    if (!next_is_first) begin
      next_byte = following_byte;
    end else if (start_response) begin
      next_byte = {TAG_RESPONSE, 5'd0};
    end else if (start_segment) begin
      next_byte = {TAG_SEGMENT, place_segment[next_pointer]};
    end else begin
      next_byte = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------------

  // tag_ready only enables these flops, since it arrives late in the cycle
  assign advance = !tag_valid || tag_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_data         <= '0;
      tag_valid        <= 1'b0;
      tag_last         <= 1'b0;
      byte_index       <= '0;
      sending_response <= 1'b0;
    end else if (advance) begin
      tag_data <= next_byte;

      if (next_is_first) begin
        tag_valid        <= start_response || start_segment;
        tag_last         <= 1'b0;
        byte_index       <= '0;
        sending_response <= start_response;
      end else begin
        tag_last   <= byte_index == 3'(RECORD_BYTES - 2);
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    assert (!(response_valid && response_full))
      else $error("response while the response slot is full");
  end

endmodule
