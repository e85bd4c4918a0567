// =============================================================================
// macro_pins.sv : pins of one line buffer macro in a netlist
// =============================================================================

module macro_pins #(
  parameter string NAME = "u_lb0"
) (
  input  logic       sample_clk,
  input  logic       rst_n,
  input  logic       A_CLK,
  input  logic       A_MEN,
  input  logic       A_WEN,
  input  logic       A_REN,
  input  logic [7:0] A_ADDR,
  input  logic       A_BIST_EN,
  input  logic       B_CLK,
  input  logic       B_MEN,
  input  logic       B_WEN,
  input  logic       B_REN,
  input  logic [7:0] B_ADDR,
  input  logic       B_BIST_EN,
  output logic       clock,
  output logic       write_enable,
  output logic [7:0] write_address,
  output logic       read_enable,
  output logic [7:0] read_address
);

  // ---------------------------------------------------------------------------
  // Pins held between edges
  // ---------------------------------------------------------------------------

  // A flip-flop of the netlist changes its output in the same time step as the
  // clock edge that the macro samples, so a pin read at that edge can show
  // either side of it. Every pin below is a register output or a tie, so its
  // value at the falling edge is the one that the next rising edge samples.
  logic write_wen;
  logic write_ren;
  logic write_bist;
  logic read_wen;
  logic read_ren;
  logic read_bist;

  always @(negedge sample_clk) begin
    write_enable  <= A_MEN;
    write_address <= A_ADDR;
    write_wen     <= A_WEN;
    write_ren     <= A_REN;
    write_bist    <= A_BIST_EN;
    read_enable   <= B_MEN;
    read_address  <= B_ADDR;
    read_wen      <= B_WEN;
    read_ren      <= B_REN;
    read_bist     <= B_BIST_EN;
  end

  assign clock = A_CLK;

  // ---------------------------------------------------------------------------
  // Port use
  // ---------------------------------------------------------------------------

  // Port A only writes and port B only reads, with BIST off, so the memory
  // enables alone count the accesses
  longint write_edges;
  longint read_edges;
  int     port_faults;
  int     clock_faults;

  function automatic void complain(string message);
    if (port_faults + clock_faults < 10) $display("ERROR %s at %0t: %s", NAME, $time, message);
  endfunction

  always @(posedge A_CLK) begin
    if (rst_n === 1'b1) begin
      write_edges++;
      if (write_wen !== write_enable || write_ren !== 1'b0 || write_bist !== 1'b0) begin
        complain($sformatf("write port MEN %b WEN %b REN %b BIST_EN %b", write_enable, write_wen,
                           write_ren, write_bist));
        port_faults++;
      end
    end
  end

  always @(posedge B_CLK) begin
    if (rst_n === 1'b1) begin
      read_edges++;
      if (read_ren !== read_enable || read_wen !== 1'b0 || read_bist !== 1'b0) begin
        complain($sformatf("read port MEN %b WEN %b REN %b BIST_EN %b", read_enable, read_wen,
                           read_ren, read_bist));
        port_faults++;
      end
    end
  end

  // The count takes both ports' enables at the write port's clock, so both
  // clock pins must see the same edges
  always @(negedge sample_clk) begin
    if (write_edges != read_edges) begin
      complain($sformatf("%0d write port edges, %0d read port edges", write_edges, read_edges));
      clock_faults++;
      read_edges = write_edges;
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic int report();
    $display("%s: clock edges %0d, port faults %0d, clock faults %0d", NAME, write_edges, port_faults,
             clock_faults);
    if (write_edges == 0) begin
      $display("ERROR %s: no clock edge reached the macro", NAME);
      return 1;
    end
    return port_faults + clock_faults;
  endfunction

endmodule
