// =============================================================================
// input_stripe.sv
// Stripe flag of the input stage, proof harness
// =============================================================================

// Assertions of dibr_input, restated with explicit past values
module input_stripe_check (
  input logic clk,
  input logic rst_n,
  input logic transfer,
  input logic last_half,
  input logic last_beat_of_line,
  input logic last_line,
  input logic stripe_q
);

  logic turn_past;
  logic stripe_past;

  always_ff @(posedge clk) begin
    turn_past   <= transfer && last_half && last_beat_of_line && last_line;
    stripe_past <= stripe_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stripe_turns_at_stripe_end : assert (!turn_past || (stripe_q != stripe_past));
      stripe_holds_within_stripe : assert ((stripe_q == stripe_past) || turn_past);
    end
  end

endmodule

bind dibr_input input_stripe_check u_stripe_check (.*);
