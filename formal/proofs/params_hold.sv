// =============================================================================
// params_hold.sv
// Parameter set steady through stripe 0 at the projection
// =============================================================================

// Assertion of dibr_project, restated. It is proved together with the window
// invariants of fabric_epoch.sv, which this proof also reads.
module params_hold_check (
  input logic        clk,
  input logic        rst_n,
  input logic        issue_stripe_q,
  input logic [10:0] issue_line_q,
  input logic [6:0]  issue_column_q,
  input logic [7:0]  param_phase,
  input logic [7:0]  param_conf_scale,
  input logic [10:3] param_lines
);

  logic [23:0] params_past;

  always_ff @(posedge clk) begin
    params_past <= {param_phase, param_conf_scale, param_lines};
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      params_hold_in_stripe_0 : assert (!(!issue_stripe_q && ((issue_line_q != 11'd0) || (issue_column_q != 7'd0)))
                                        || ({param_phase, param_conf_scale, param_lines} == params_past));
    end
  end

endmodule

bind dibr_project params_hold_check u_params_hold_check (.*);
