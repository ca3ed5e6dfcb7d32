// =============================================================================
// dibr_holefill_params.sv
// Hole-fill copies of the background and weights
// =============================================================================

module dibr_holefill_params (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         load,
  input  logic [23:0]  param_background,
  input  logic [127:0] param_weights,
  output logic [23:0]  background,
  output logic [127:0] weights
);

  logic gated_clk;

  dibr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Reset values are those of the BACKGROUND and WEIGHT registers.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= '0;
      for (int bin = 0; bin < 16; bin++) begin
        weights[8*bin +: 8] <= 8'(255 - 16 * bin);
      end
    end else begin
      background <= param_background;
      weights    <= param_weights;
    end
  end

endmodule
