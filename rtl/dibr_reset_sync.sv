// =============================================================================
// dibr_reset_sync.sv
// Reset synchroniser with test bypass
// =============================================================================

module dibr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert and release two edges later
  // The pin reaches only the first stage's D, so the domain enters and leaves
  // reset at its own clock edges. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Scan drives the raw pin straight through, so shift sees no synchroniser.
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
