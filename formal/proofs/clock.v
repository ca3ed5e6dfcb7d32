// =============================================================================
// clock.v
// Core clock and first-step flag for the proofs
// =============================================================================

// The clock turns at every solver step, so a rising edge comes every second
// step. first_step is high in the initial state only.
module proof_clock (
  output reg clk,
  output reg first_step
);

  initial first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

endmodule
