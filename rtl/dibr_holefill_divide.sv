// =============================================================================
// dibr_holefill_divide.sv
// Pipelined restoring divider, one quotient bit per stage
// =============================================================================

module dibr_holefill_divide (
  input  logic        clk,
  input  logic [56:0] numerator,
  input  logic [10:0] divisor,
  output logic [23:0] quotient
);

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  // Each 19-bit word holds the partial remainder above the quotient bits
  // found so far. The numerator is below 256 times the divisor, so the top
  // 12 bits of the remainder are always below twice the divisor and one
  // 12-bit subtraction decides each bit.
  logic [18:0] partial_q [8][3];
  logic [10:0] divisor_q [8];

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    logic [18:0] word        [3];
    logic [10:0] stage_divisor;
    logic [12:0] difference  [3];

    if (stage == 0) begin : g_first
      always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
          word[channel] = numerator[19*channel +: 19];
        end
        stage_divisor = divisor;
      end
    end else begin : g_next
      always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
          word[channel] = partial_q[stage-1][channel];
        end
        stage_divisor = divisor_q[stage-1];
      end
    end

    always_comb begin
      for (int channel = 0; channel < 3; channel++) begin
        difference[channel] = {1'b0, word[channel][18:7]} - {2'b0, stage_divisor};
      end
    end

    always_ff @(posedge clk) begin
      for (int channel = 0; channel < 3; channel++) begin
        if (difference[channel][12]) begin
          partial_q[stage][channel] <= {word[channel][17:0], 1'b0};
        end else begin
          partial_q[stage][channel] <= {difference[channel][10:0], word[channel][6:0], 1'b1};
        end
      end
      divisor_q[stage] <= stage_divisor;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      quotient[8*channel +: 8] = partial_q[7][channel][7:0];
    end
  end

endmodule
