// ----------------------------------------------------------------------
// scan_tb.sv
// Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // ====================================================================
  // Chains
  // ====================================================================

  // CHAINS, MARGIN, LENGTH and INVERTED, traced from the layout
  `include "chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  // Every chain takes LENGTH cycles to fill and then shows LENGTH plus
  // MARGIN pattern bits at its output
  localparam int CYCLES = 2 * longest() + MARGIN;

  // ====================================================================
  // Pattern
  // ====================================================================

  // One bit of a 64-bit mixing hash of chain and bit number, so that no
  // chain repeats within its window and no two chains carry the same bits
  function automatic logic pattern(int chain, int index);
    logic [63:0] value;
    value = {32'(chain + 1), 32'(index)} + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    value = value ^ (value >> 31);
    return value[63];
  endfunction

  // ====================================================================
  // Design
  // ====================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode holds scan_en high, and the resets stay released. The
  // top's test_mode is high as on a tester, which takes the resets past
  // their synchronizers, and both shift clocks run from one source.
  // Functional inputs are left open, because a scan flop with scan_en
  // high takes only its scan input.
`ifdef SCAN_TOP
  rxdl u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DUT u_dut (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];

  // Outputs are read and inputs set at the falling edge. The value read
  // in cycle N left scan_in in cycle N - LENGTH.
  initial begin
    logic expected;
    int   failed;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain] + MARGIN) begin
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN MISMATCH chain %0d bit %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle - LENGTH[chain], cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ", chain, mismatches[chain], compared[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

  // Time-out
  initial begin
    #(PERIOD * (CYCLES + 16));
    $fatal(1, "scan shift: time-out after %0d cycles", CYCLES + 16);
  end

endmodule
