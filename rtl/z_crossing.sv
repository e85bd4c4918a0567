// ============================================================================
// z_crossing.sv : z command handshake into the motion clock
// ============================================================================

module z_crossing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        motion_seen_rst_n,
  input  logic        motion_clk,
  input  logic        motion_rst_n,

  input  logic        launch,
  input  logic [17:0] launch_z,
  output logic        command_dropped,

  output logic [17:0] z_command,
  output logic        z_valid
);

  import focus_pkg::*;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic           request;
  logic           acknowledge;
  logic           acknowledge_seen;
  logic           send_rst_n;
  logic           launch_take;
  logic [Z_W-1:0] held_z;

  // Either reset returns the request to its idle level, which ends a
  // handshake in progress but cannot begin one.
  assign send_rst_n  = core_rst_n & motion_seen_rst_n;
  assign launch_take = launch & ~request & ~acknowledge_seen & motion_seen_rst_n;

  // Acknowledge synchronizer
  sync_bit u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (send_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Request level
  always_ff @(posedge core_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end else if (launch_take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset, so that a core reset landing on a motion-side
  // capture cannot corrupt the command being taken.
  always_ff @(posedge core_clk) begin
    if (launch_take) begin
      held_z <= launch_z;
    end
  end

  // Dropped launch
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_dropped <= 1'b0;
    end else begin
      command_dropped <= launch & ~launch_take;
    end
  end

  // --------------------------------------------------------------------------
  // Motion side
  // --------------------------------------------------------------------------

  logic request_seen;

  // Request synchronizer
  sync_bit u_request_sync (
    .clk   (motion_clk),
    .rst_n (motion_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The held word crosses without a synchronizer. It has been stable since
  // before the request rose.
  always_ff @(posedge motion_clk or negedge motion_rst_n) begin
    if (!motion_rst_n) begin
      acknowledge <= 1'b0;
      z_valid     <= 1'b0;
      z_command   <= '0;
    end else begin
      acknowledge <= request_seen;
      z_valid     <= request_seen & ~acknowledge;
      if (request_seen && !acknowledge) begin
        z_command <= held_z;
      end
    end
  end

endmodule
