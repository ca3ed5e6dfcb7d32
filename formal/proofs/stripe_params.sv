// =============================================================================
// stripe_params.sv
// Captured parameters steady through stripe 0
// =============================================================================

// Proved with the window invariants of fabric_epoch.sv, which this proof also
// reads.
bind dibr stripe_params_contract #(.PROVE (1'b1)) u_stripe_params_contract (
  .clk          (core_clk),
  .rst_n        (core_rst_n_sync),
  .issue_stripe (u_project.issue_stripe_q),
  .issue_line   (u_project.issue_line_q),
  .issue_column (u_project.issue_column_q),
  .params       ({param_phase, param_conf_scale, param_lines, param_gain, param_zero_parallax,
                  param_disp_limit})
);
