// =============================================================================
// enable_count.sv : macro enables of one line buffer by line
// =============================================================================

module enable_count #(
  parameter string NAME = "plane"
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic [3:0] beat_line,
  input  int         beat_patch,
  input  logic       patch_done,
  input  int         done_patch,
  input  logic       clock_0,
  input  logic       write_enable_0,
  input  logic [7:0] write_address_0,
  input  logic       read_enable_0,
  input  logic [7:0] read_address_0,
  input  logic       clock_1,
  input  logic       write_enable_1,
  input  logic [7:0] write_address_1,
  input  logic       read_enable_1,
  input  logic [7:0] read_address_1
);

  localparam int BEATS = 256;
  localparam int LINES = 16;

  typedef int unsigned line_counts_t [2][LINES];

  // ---------------------------------------------------------------------------
  // Beat history
  // ---------------------------------------------------------------------------

  // A beat in the beat stage during cycle n is read by the macros at the edge
  // that ends cycle n+1 and written at the edge that ends cycle n+3. At the
  // edge that ends cycle n, before the update below, stage[0] holds the beat
  // of cycle n-1 and stage[2] that of cycle n-3.
  typedef struct packed {
    logic       valid;
    logic [3:0] line;
    int         patch;
  } beat_t;

  beat_t stage [3];
  longint edge_number;
  bit     started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
    end else begin
      stage[0] <= '{valid: beat_valid, line: beat_line, patch: beat_patch};
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      started  <= 1'b1;
    end
  end

  always @(posedge clk) edge_number <= edge_number + 1;

  // ---------------------------------------------------------------------------
  // Complete patches
  // ---------------------------------------------------------------------------

  longint completed [int];
  bit     disturbed [int];
  int     last_done = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && patch_done === 1'b1) begin
      completed[done_patch] = edge_number;
      last_done = done_patch;
    end
  end

  // A reset within a few edges of a patch's last beat cuts its last writes
  always @(negedge rst_n) begin
    if (last_done >= 0 && edge_number - completed[last_done] < 8) disturbed[last_done] = 1;
  end

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  line_counts_t writes [int];
  line_counts_t reads  [int];
  line_counts_t write_total;
  line_counts_t read_total;

  int early_reads;
  int last_line_writes;
  int wrong_memory_writes;
  int unattributed;
  int unknown_enables;
  int collisions;
  int errors_reported;
  bit quiet;

  function automatic void complain(string message);
    if (!quiet && errors_reported < 10) $display("ERROR %s at %0t: %s", NAME, $time, message);
    errors_reported++;
  endfunction

  function automatic void count_write(int memory, beat_t beat);
    if (!beat.valid) begin
      unattributed++;
      complain($sformatf("write into u_lb%0d with no beat in the row stage", memory));
      return;
    end
    if (!writes.exists(beat.patch)) writes[beat.patch] = '{default: 0};
    writes[beat.patch][memory][beat.line]++;
    write_total[memory][beat.line]++;
    if (beat.line == LINES - 1) begin
      last_line_writes++;
      complain($sformatf("write of line 15 into u_lb%0d", memory));
    end
    if (memory != beat.line % 2) begin
      wrong_memory_writes++;
      complain($sformatf("write of line %0d into u_lb%0d", beat.line, memory));
    end
  endfunction

  function automatic void count_read(int memory, beat_t beat);
    if (!beat.valid) begin
      unattributed++;
      complain($sformatf("read of u_lb%0d with no beat in the read stage", memory));
      return;
    end
    if (!reads.exists(beat.patch)) reads[beat.patch] = '{default: 0};
    reads[beat.patch][memory][beat.line]++;
    read_total[memory][beat.line]++;
    if (beat.line < 2) begin
      early_reads++;
      complain($sformatf("read of u_lb%0d on line %0d", memory, beat.line));
    end
  endfunction

  function automatic void count_edge(int memory, logic write_enable, logic [7:0] write_address,
                                     logic read_enable, logic [7:0] read_address);
    if (!started || rst_n !== 1'b1) return;
    if ($isunknown({write_enable, read_enable})) begin
      unknown_enables++;
      complain($sformatf("unknown enable of u_lb%0d", memory));
      return;
    end
    if (write_enable) count_write(memory, stage[2]);
    if (read_enable) count_read(memory, stage[0]);
    if (write_enable && read_enable && write_address === read_address) begin
      collisions++;
      complain($sformatf("u_lb%0d reads and writes address %0d at one edge", memory, write_address));
    end
  endfunction

  // The macros' own clock is sampled, so an enable counts only at an edge that
  // reaches the macro
  always @(posedge clock_0) count_edge(0, write_enable_0, write_address_0, read_enable_0, read_address_0);
  always @(posedge clock_1) count_edge(1, write_enable_1, write_address_1, read_enable_1, read_address_1);

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic int sum_lines(line_counts_t counts, int memory, int first, int last);
    int total = 0;
    for (int line = first; line <= last; line++) total += counts[memory][line];
    return total;
  endfunction

  // Prints the accesses per complete patch and returns the number of faults
  function automatic int report();
    int faults;
    int checked;
    int patch_faults;
    int first_writes [2];
    int first_reads [2];
    bit uniform = 1;
    line_counts_t none = '{default: 0};
    line_counts_t patch_writes;
    line_counts_t patch_reads;

    foreach (completed[patch]) begin
      if (disturbed.exists(patch)) continue;
      patch_writes = writes.exists(patch) ? writes[patch] : none;
      patch_reads  = reads.exists(patch) ? reads[patch] : none;
      patch_faults = 0;
      for (int line = 0; line < LINES; line++) begin
        int expected_writes = (line < LINES - 1) ? BEATS : 0;
        int expected_reads  = (line >= 2) ? BEATS : 0;
        if (patch_writes[line % 2][line] != expected_writes || patch_writes[1 - line % 2][line] != 0) patch_faults++;
        if (patch_reads[0][line] != expected_reads || patch_reads[1][line] != expected_reads) patch_faults++;
      end
      if (patch_faults > 0) begin
        complain($sformatf("patch %0d: writes %0d + %0d, reads %0d + %0d, %0d lines off", patch,
                           sum_lines(patch_writes, 0, 0, LINES - 1), sum_lines(patch_writes, 1, 0, LINES - 1),
                           sum_lines(patch_reads, 0, 0, LINES - 1), sum_lines(patch_reads, 1, 0, LINES - 1),
                           patch_faults));
        faults++;
      end
      for (int memory = 0; memory < 2; memory++) begin
        if (checked == 0) begin
          first_writes[memory] = sum_lines(patch_writes, memory, 0, LINES - 1);
          first_reads[memory]  = sum_lines(patch_reads, memory, 0, LINES - 1);
        end else if (first_writes[memory] != sum_lines(patch_writes, memory, 0, LINES - 1)
                     || first_reads[memory] != sum_lines(patch_reads, memory, 0, LINES - 1)) begin
          uniform = 0;
        end
      end
      checked++;
    end

    $display("%s: %0d complete patches checked, %0d set aside after a reset", NAME, checked, disturbed.size());
    if (checked > 0)
      $display("%s: per complete patch%s writes %0d (u_lb0 %0d, u_lb1 %0d), reads %0d (u_lb0 %0d, u_lb1 %0d)",
               NAME, uniform ? "" : ", first of them,", first_writes[0] + first_writes[1], first_writes[0],
               first_writes[1], first_reads[0] + first_reads[1], first_reads[0], first_reads[1]);
    $display("%s: all patches writes %0d, reads %0d; reads on lines 0-1 %0d, writes on line 15 %0d",
             NAME, sum_lines(write_total, 0, 0, LINES - 1) + sum_lines(write_total, 1, 0, LINES - 1),
             sum_lines(read_total, 0, 0, LINES - 1) + sum_lines(read_total, 1, 0, LINES - 1),
             early_reads, last_line_writes);
    $display("%s: writes into the other memory %0d, without a beat %0d, unknown enables %0d, collisions %0d",
             NAME, wrong_memory_writes, unattributed, unknown_enables, collisions);

    if (checked == 0) begin
      $display("ERROR %s: no complete patch was counted", NAME);
      faults++;
    end
    return faults + early_reads + last_line_writes + wrong_memory_writes + unattributed
           + unknown_enables + collisions;
  endfunction

endmodule
