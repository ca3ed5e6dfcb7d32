// =============================================================================
// dibr_holefill_sum.sv
// Weighted tap sums of one lane
// =============================================================================

module dibr_holefill_sum (
  input  logic         clk,
  input  logic [335:0] tap_product,
  input  logic [53:0]  lane_product,
  input  logic [10:0]  lane_divisor,
  input  logic         lane_pass,
  output logic [56:0]  numerator,
  output logic [10:0]  divisor
);

  // ---------------------------------------------------------------------------
  // Numerators
  // ---------------------------------------------------------------------------

  // The seven products run from the lane's third left tap to its third
  // right tap, and the pixel in the middle is not a tap. Half the divisor
  // is added here, so the divider rounds by truncation.
  logic [18:0] numerator_next [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      numerator_next[channel] = 19'(lane_divisor[10:1]) + 19'(lane_product[18*channel +: 18]);
      for (int k = 0; k < 7; k++) begin
        if (k != 3) begin
          numerator_next[channel] = numerator_next[channel] + 19'(tap_product[48*k+16*channel +: 16]);
        end
      end
      // A lane that passes one color through takes its carry slot alone.
      if (lane_pass) begin
        numerator_next[channel] = 19'(lane_product[18*channel +: 18]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      numerator[19*channel +: 19] <= numerator_next[channel];
    end
    divisor <= lane_divisor;
  end

endmodule
