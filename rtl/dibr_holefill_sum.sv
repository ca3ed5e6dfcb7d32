// =============================================================================
// dibr_holefill_sum.sv
// Weighted tap sums of one lane
// =============================================================================

module dibr_holefill_sum (
  input  logic         clk,
  input  logic [47:0]  tap_weight,
  input  logic [143:0] tap_color,
  output logic [56:0]  numerator,
  output logic [10:0]  divisor
);

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic [15:0] product_q [6][3];
  logic [10:0] weight_sum_q;
  logic [10:0] weight_sum;

  always_comb begin
    weight_sum = '0;
    for (int k = 0; k < 6; k++) begin
      weight_sum = weight_sum + 11'(tap_weight[8*k +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      for (int channel = 0; channel < 3; channel++) begin
        product_q[k][channel] <= tap_weight[8*k +: 8] * tap_color[24*k+8*channel +: 8];
      end
    end
    weight_sum_q <= weight_sum;
  end

  // ---------------------------------------------------------------------------
  // Numerators
  // ---------------------------------------------------------------------------

  // Half the divisor is added here, so the divider rounds by truncation.
  logic [18:0] numerator_next [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      numerator_next[channel] = 19'(weight_sum_q[10:1]);
      for (int k = 0; k < 6; k++) begin
        numerator_next[channel] = numerator_next[channel] + 19'(product_q[k][channel]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      numerator[19*channel +: 19] <= numerator_next[channel];
    end
    divisor <= weight_sum_q;
  end

endmodule
