// =============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a stitched netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS   = 40.0;
  localparam int  MAX_REPORTS = 4;

  `include "scan_shift_dut.svh"

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Bits from a hash of chain and cycle, so that no chain sees a period and a
  // chain one flop too short or too long fails at once.
  function automatic bit pattern(int chain, int cycle);
    bit [31:0] value;
    value = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value[31];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Each chain is filled with LENGTH bits of its pattern and then shifted out
  // while the next bits go in. scan_out is sampled at the falling edge, before
  // scan_in changes, so the bit put in at cycle k leaves at cycle k + LENGTH.
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (chain_out[chain] !== pattern(chain, cycle - LENGTH[chain])) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTS) begin
              $error("chain %0d (%s): bit %0d of the pattern left as %b at %t",
                     chain, CLOCK[chain], cycle - LENGTH[chain], chain_out[chain], $realtime);
            end
          end
        end
        chain_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain]) begin
        failed_chains++;
      end
      $display("SCAN chain %0d on %s: %0d flops, %0d of %0d bits wrong",
               chain, CLOCK[chain], LENGTH[chain], errors[chain], checked[chain]);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
