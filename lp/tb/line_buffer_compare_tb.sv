// =============================================================================
// line_buffer_compare_tb.sv : released and revised line buffer side by side
// =============================================================================

`timescale 1ns / 1ps

module line_buffer_compare_tb;

  localparam real PERIOD      = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  BEATS       = 256;
  localparam int  LINES       = 16;

  int    seed     = 1;
  int    episodes = 300;
  string check    = "all";

  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic clear_done = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // ===========================================================================
  // Pixel front and both line buffers
  // ===========================================================================

  logic [95:0] pixel_data        = '0;
  logic        pixel_valid       = 1'b0;
  logic        pixel_line_start  = 1'b0;
  logic        pixel_patch_start = 1'b0;

  logic        beat_valid;
  logic [95:0] beat_data;
  logic [7:0]  beat_index;
  logic [3:0]  beat_line;
  logic        beat_bank;
  logic        line_active;
  logic        patch_start;
  logic        patch_abort;
  logic        framing_error;
  logic        packet_valid;
  logic [95:0] packet_data;

  pixel_front u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_done        (clear_done),
    .pixel_data        (pixel_data),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_patch_start (pixel_patch_start),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_line         (beat_line),
    .beat_bank         (beat_bank),
    .line_active       (line_active),
    .patch_start       (patch_start),
    .patch_abort       (patch_abort),
    .framing_error     (framing_error),
    .packet_valid      (packet_valid),
    .packet_data       (packet_data)
  );

  typedef struct {
    logic        row_valid;
    logic [7:0]  row_index;
    logic [3:0]  row_line;
    logic [31:0] row_top;
    logic [31:0] row_middle;
    logic [31:0] row_bottom;
    logic        busy;
  } rows_t;

  rows_t released;
  rows_t revised;

  line_buffer_release u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_pixels (beat_data[31:0]),
    .beat_index  (beat_index),
    .beat_line   (beat_line),
    .patch_abort (patch_abort),
    .row_valid   (released.row_valid),
    .row_index   (released.row_index),
    .row_line    (released.row_line),
    .row_top     (released.row_top),
    .row_middle  (released.row_middle),
    .row_bottom  (released.row_bottom),
    .busy        (released.busy)
  );

  line_buffer u_revised (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_pixels (beat_data[31:0]),
    .beat_index  (beat_index),
    .beat_line   (beat_line),
    .patch_abort (patch_abort),
    .row_valid   (revised.row_valid),
    .row_index   (revised.row_index),
    .row_line    (revised.row_line),
    .row_top     (revised.row_top),
    .row_middle  (revised.row_middle),
    .row_bottom  (revised.row_bottom),
    .busy        (revised.busy)
  );

  // ===========================================================================
  // Own tracking and enable count of the revision
  // ===========================================================================

  logic       track_valid;
  logic [7:0] track_index;
  logic [3:0] track_line;
  int         track_patch;
  logic       track_abort;
  logic       track_done;
  int         track_done_patch;

  line_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_done        (clear_done),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_patch_start (pixel_patch_start),
    .beat_valid        (track_valid),
    .beat_index        (track_index),
    .beat_line         (track_line),
    .beat_patch        (track_patch),
    .patch_abort       (track_abort),
    .patch_done        (track_done),
    .done_patch        (track_done_patch)
  );

  enable_count #(.NAME("revised")) u_count (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (track_valid),
    .beat_line       (track_line),
    .beat_patch      (track_patch),
    .patch_done      (track_done),
    .done_patch      (track_done_patch),
    .clock_0         (u_revised.u_lb0.u_macro.A_CLK),
    .write_enable_0  (u_revised.u_lb0.u_macro.A_MEN),
    .write_address_0 (u_revised.u_lb0.u_macro.A_ADDR),
    .read_enable_0   (u_revised.u_lb0.u_macro.B_MEN),
    .read_address_0  (u_revised.u_lb0.u_macro.B_ADDR),
    .clock_1         (u_revised.u_lb1.u_macro.A_CLK),
    .write_enable_1  (u_revised.u_lb1.u_macro.A_MEN),
    .write_address_1 (u_revised.u_lb1.u_macro.A_ADDR),
    .read_enable_1   (u_revised.u_lb1.u_macro.B_MEN),
    .read_address_1  (u_revised.u_lb1.u_macro.B_ADDR)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  int used_rows;
  int row_mismatches;
  int unknown_rows;
  int tracker_mismatches;
  int resets_in_line;
  int messages;

  function automatic void complain(string message);
    if (messages < 20) $display("ERROR at %0t: %s", $time, message);
    messages++;
  endfunction

  // Outputs settle by the falling edge
  always @(negedge clk) begin
    bit report_rows;
    report_rows = check != "enables";

    if (released.row_valid !== revised.row_valid || released.row_index !== revised.row_index
        || released.row_line !== revised.row_line || released.row_bottom !== revised.row_bottom
        || released.busy !== revised.busy) begin
      row_mismatches++;
      if (report_rows)
        complain($sformatf("valid %b/%b index %h/%h line %h/%h bottom %h/%h busy %b/%b (released/revised)",
                           released.row_valid, revised.row_valid, released.row_index, revised.row_index,
                           released.row_line, revised.row_line, released.row_bottom, revised.row_bottom,
                           released.busy, revised.busy));
    end

    if (released.row_valid === 1'b1 && released.row_line >= 4'd2) begin
      used_rows++;
      if ($isunknown({released.row_top, released.row_middle})) begin
        unknown_rows++;
        if (report_rows) complain($sformatf("released row of line %0d holds unknown words", released.row_line));
      end
      if (released.row_top !== revised.row_top || released.row_middle !== revised.row_middle) begin
        row_mismatches++;
        if (report_rows)
          complain($sformatf("line %0d column %0d: top %h/%h middle %h/%h (released/revised)",
                             released.row_line, released.row_index, released.row_top, revised.row_top,
                             released.row_middle, revised.row_middle));
      end
    end

    if (track_valid !== beat_valid || track_abort !== patch_abort
        || (beat_valid === 1'b1 && (track_index !== beat_index || track_line !== beat_line))) begin
      tracker_mismatches++;
      complain($sformatf("tracking: beat %b line %0d column %0d abort %b, pixel front: beat %b line %0d column %0d abort %b",
                         track_valid, track_line, track_index, track_abort,
                         beat_valid, beat_line, beat_index, patch_abort));
    end
  end

  // ===========================================================================
  // Pixel port driver
  // ===========================================================================

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Markers are random while the port is idle, as the front must ignore them
  task automatic drive_idle(int cycles = 1);
    repeat (cycles) begin
      step();
      pixel_valid       = 1'b0;
      pixel_data        = {$urandom, $urandom, $urandom};
      pixel_line_start  = 1'($urandom);
      pixel_patch_start = 1'($urandom);
    end
  endtask

  task automatic drive_beat(bit line_start, bit patch_start);
    step();
    pixel_valid       = 1'b1;
    pixel_data        = {$urandom, $urandom, $urandom};
    pixel_line_start  = line_start;
    pixel_patch_start = patch_start;
  endtask

  task automatic send_line(bit patch_start, int beats = BEATS, int gap_percent = 0);
    for (int b = 0; b < beats; b++) begin
      if (b > 0)
        while ($urandom_range(0, 99) < gap_percent) drive_idle(1);
      drive_beat(b == 0, b == 0 && patch_start);
    end
  endtask

  // Packets use the port between lines only, because inside a line they are beats
  task automatic blanking();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: ;
      4, 5, 6:    drive_idle($urandom_range(1, 4));
      7, 8:       repeat ($urandom_range(1, 6)) drive_beat(1'b0, 1'b0);
      default:    drive_idle($urandom_range(10, 40));
    endcase
  endtask

  task automatic send_lines(int count, int gap_percent);
    for (int r = 0; r < count; r++) begin
      send_line(r == 0, BEATS, gap_percent);
      blanking();
    end
  endtask

  // The reset falls between edges, at a random point of the cycle
  task automatic pulse_reset();
    if (u_tracker.in_line && u_tracker.line_counts) resets_in_line++;
    #(0.5 + $urandom_range(0, 2));
    rst_n       = 1'b0;
    pixel_valid = 1'b0;
    repeat ($urandom_range(1, 3)) @(posedge clk);
    #(2.5);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Patch episodes
  // ===========================================================================

  task automatic run_episode();
    int choice = $urandom_range(0, 99);
    int gap_percent;
    int line;

    case ($urandom_range(0, 3))
      0:       gap_percent = 0;
      1:       gap_percent = 1;
      2:       gap_percent = 5;
      default: gap_percent = 20;
    endcase
    line = $urandom_range(0, LINES - 1);

    if (choice < 45) begin
      send_lines(LINES, gap_percent);

    // Line cut short, then a new line or a new patch
    end else if (choice < 57) begin
      send_lines(line, gap_percent);
      send_line(line == 0, $urandom_range(1, BEATS - 1), gap_percent);
      if ($urandom_range(0, 1)) drive_idle($urandom_range(1, 3));
      if ($urandom_range(0, 1)) begin
        send_line(1'b0, $urandom_range(1, BEATS), gap_percent);
        blanking();
      end

    // Cut after one or two beats with the next start right behind, so that a
    // column is read in the cycle that writes it. Line 0 is preferred, because
    // on later lines the abort cancels that write anyway.
    end else if (choice < 65) begin
      if ($urandom_range(0, 3) != 0) line = 0;
      send_lines(line, gap_percent);
      send_line(line == 0, $urandom_range(1, 2), 0);

    // Patch start after fewer than 16 lines
    end else if (choice < 73) begin
      send_lines($urandom_range(1, LINES - 1), gap_percent);

    // Seventeenth line
    end else if (choice < 80) begin
      send_lines(LINES, gap_percent);
      send_line(1'b0, $urandom_range(1, BEATS), gap_percent);
      blanking();

    // Reset inside a line
    end else if (choice < 90) begin
      send_lines(line, gap_percent);
      send_line(line == 0, $urandom_range(1, BEATS - 1), gap_percent);
      pulse_reset();
      drive_idle($urandom_range(0, 3));

    // Lines without a patch start, then a full patch
    end else begin
      repeat ($urandom_range(1, 2)) begin
        send_line(1'b0, BEATS, gap_percent);
        blanking();
      end
      send_lines(LINES, gap_percent);
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  // +check=ports judges the outputs alone, +check=enables the macro enables
  // alone, and both are judged without it
  initial begin : main
    int    failures;
    string missing;
    string title;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("check=%s", check));
    void'($urandom(seed));
    u_count.quiet = check == "ports";
    case (check)
      "ports":   title = "line buffer comparison";
      "enables": title = "line buffer enables with framing errors";
      "all":     title = "line buffer comparison and enables";
      default: begin
        $error("unknown check %s", check);
        $display("FAIL unknown check %s", check);
        $finish;
      end
    endcase

    repeat (3) @(posedge clk);
    #(3.0);
    rst_n = 1'b1;
    drive_idle(2);
    clear_done = 1'b1;
    drive_idle(2);

    repeat (episodes) run_episode();
    drive_idle(40);

    $display("seed %0d, %0d episodes", seed, episodes);
    $display("used rows compared     %8d", used_rows);
    $display("patches started        %8d", u_tracker.patches_started);
    $display("patches complete       %8d", u_tracker.patches_complete);
    $display("aborts                 %8d", u_tracker.aborts);
    $display("lines cut short        %8d", u_tracker.short_lines);
    $display("cut after 1 or 2 beats %8d", u_tracker.short_lines_at_start);
    $display("seventeenth lines      %8d", u_tracker.seventeenth_lines);
    $display("early patch starts     %8d", u_tracker.early_starts);
    $display("resets in a line       %8d", resets_in_line);
    $display("write conflicts        %8d", u_tracker.conflicts);
    $display("gap cycles             %8d", u_tracker.gaps);
    $display("packet beats           %8d", u_tracker.packets);
    $display("tracking mismatches    %8d", tracker_mismatches);
    if (check != "enables") begin
      $display("row mismatches         %8d", row_mismatches);
      $display("unknown used rows      %8d", unknown_rows);
    end

    failures = tracker_mismatches;
    if (check != "enables") failures += row_mismatches + unknown_rows;
    if (check != "ports") failures += u_count.report();

    missing = "";
    if (used_rows == 0)                   missing = {missing, " no used row"};
    if (u_tracker.patches_complete == 0)  missing = {missing, " no complete patch"};
    if (u_tracker.aborts == 0)            missing = {missing, " no abort"};
    if (u_tracker.short_lines == 0)       missing = {missing, " no line cut short"};
    if (u_tracker.seventeenth_lines == 0) missing = {missing, " no seventeenth line"};
    if (u_tracker.early_starts == 0)      missing = {missing, " no early patch start"};
    if (resets_in_line == 0)              missing = {missing, " no reset in a line"};
    if (u_tracker.conflicts == 0)         missing = {missing, " no write conflict"};
    if (u_tracker.gaps == 0)              missing = {missing, " no gap"};
    if (u_tracker.packets == 0)           missing = {missing, " no packet"};

    if (failures == 0 && missing == "") begin
      $display("PASS %s, seed %0d", title, seed);
    end else begin
      $error("%s failed", title);
      $display("FAIL %s, seed %0d: %0d faults;%s", title, seed, failures,
               missing == "" ? " every case reached" : missing);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 50_000_000);
    $error("watchdog");
    $display("FAIL line buffer comparison, seed %0d: watchdog", seed);
    $finish;
  end

endmodule
