// =============================================================================
// held_reset.sv
// Held-bank reset against the two reset pins
// =============================================================================

// Assertion of dibr, restated. The pin history starts low, as the power-up
// reset leaves it.
module held_reset_check (
  input logic ring_clk,
  input logic test_mode,
  input logic core_rst_n,
  input logic ring_rst_n_sync,
  input logic held_rst_n_sync
);

  logic [1:0] core_pin_past = 2'b00;

  always_ff @(posedge ring_clk) begin
    core_pin_past <= {core_pin_past[0], core_rst_n};
  end

  always_ff @(posedge ring_clk) begin
    if (!test_mode) begin
      held_reset_needs_both : assert (held_rst_n_sync || (!ring_rst_n_sync && !core_pin_past[1]));
    end
  end

endmodule

bind dibr held_reset_check u_held_reset_check (.*);
