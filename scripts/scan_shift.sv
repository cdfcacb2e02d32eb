// ==========================================================================
// scan_shift.sv : scan shift bench of a stitched netlist
// ==========================================================================

`timescale 1ns/1ps

module roc_scan_shift;

  // Chain table of the level under test
  `include "chains.svh"

  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float, because scan_en selects SI at every flop and
  // test_mode holds every clock gate open.
  `SCAN_TOP dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Scan clock at 100 MHz
  always #5 clk = ~clk;

  // ========================================================================
  // Shift
  // ========================================================================

  int longest = 0;
  int errors[CHAINS];
  int compared[CHAINS];
  bit pattern[CHAINS][0:8191];
  logic [15:0] lfsr[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(CHAIN_LENGTHS[32*chain +: 32]) > longest)
        longest = CHAIN_LENGTHS[32*chain +: 32];
      lfsr[chain] = 16'hACE1 + 16'(chain);
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // A bit offered before edge t leaves the chain after edge t + length - 1
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - int'(CHAIN_LENGTHS[32*chain +: 32]);
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][first] ^ CHAIN_INVERTS[chain])) begin
            if (errors[chain] < 5)
              $display("FAIL scan-shift: chain %0d bit %0d leaves as %b after %0d edges, expected %b",
                       chain, first, scan_out[chain], cycle, pattern[chain][first] ^ CHAIN_INVERTS[chain]);
            errors[chain]++;
          end
        end
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
    @(negedge clk);

    // ========================================================================
    // Verdict
    // ========================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan-shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain,
                 CHAIN_LENGTHS[32*chain +: 32], compared[chain], errors[chain]);
        if (errors[chain] > 0 || compared[chain] < MARGIN)
          failed++;
      end
      if (failed == 0)
        $display("PASS scan-shift: %0d of %0d chains shift the pattern through, %0d flops in the longest (limit 0 wrong bits)",
                 CHAINS, CHAINS, longest);
      else
        $display("FAIL scan-shift: %0d of %0d chains shift wrong bits (limit 0)", failed, CHAINS);
    end
    $finish;
  end

endmodule
