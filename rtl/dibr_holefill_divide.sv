// =============================================================================
// dibr_holefill_divide.sv
// Pipelined restoring divider, three quotient bits per stage
// =============================================================================

module dibr_holefill_divide (
  input  logic        clk,
  input  logic [56:0] numerator,
  input  logic [10:0] divisor,
  output logic [23:0] quotient
);

  // Each 19-bit word holds the partial remainder above the quotient bits
  // found so far. The numerator is below 256 times the divisor, so the top
  // 12 bits of the remainder are always below twice the divisor and one
  // 12-bit subtraction decides each bit.
  function automatic logic [18:0] divide_step(logic [18:0] word, logic [10:0] step_divisor);
    logic [12:0] difference;
    difference = {1'b0, word[18:7]} - {2'b0, step_divisor};
    if (difference[12]) begin
      return {word[17:0], 1'b0};
    end else begin
      return {difference[10:0], word[6:0], 1'b1};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Quotient bits 7 to 5
  // ---------------------------------------------------------------------------

  logic [18:0] first_next [3];
  logic [18:0] first_q    [3];
  logic [10:0] first_divisor_q;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      first_next[channel] = numerator[19*channel +: 19];
      for (int step = 0; step < 3; step++) begin
        first_next[channel] = divide_step(first_next[channel], divisor);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_q         <= first_next;
    first_divisor_q <= divisor;
  end

  // ---------------------------------------------------------------------------
  // Quotient bits 4 to 2
  // ---------------------------------------------------------------------------

  logic [18:0] second_next [3];
  logic [18:0] second_q    [3];
  logic [10:0] second_divisor_q;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      second_next[channel] = first_q[channel];
      for (int step = 0; step < 3; step++) begin
        second_next[channel] = divide_step(second_next[channel], first_divisor_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    second_q         <= second_next;
    second_divisor_q <= first_divisor_q;
  end

  // ---------------------------------------------------------------------------
  // Quotient bits 1 and 0
  // ---------------------------------------------------------------------------

  logic [18:0] last_next [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      last_next[channel] = second_q[channel];
      for (int step = 0; step < 2; step++) begin
        last_next[channel] = divide_step(last_next[channel], second_divisor_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      quotient[8*channel +: 8] <= last_next[channel][7:0];
    end
  end

endmodule
