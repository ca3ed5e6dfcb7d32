// =============================================================================
// dibr_ring_register.sv
// Clock-gated parameter register with reset value
// =============================================================================

module dibr_ring_register #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The clock also runs during reset. A simulation that starts with the reset
  // already low sees no reset edge, and the register would keep its start value.
  logic gated_clk;

  dibr_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
