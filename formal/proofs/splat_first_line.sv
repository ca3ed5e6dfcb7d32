// =============================================================================
// splat_first_line.sv
// First line offered after reset and the initial clear, splat engine
// =============================================================================

bind dibr first_transfer_contract #(.PROVE (1'b0)) u_spl_contract (
  .clk   (core_clk),
  .rst_n (core_rst_n_sync),
  .valid (spl_valid),
  .ready (spl_ready),
  .sof   (spl_sof)
);

bind dibr first_line_contract #(.PROVE (1'b1)) u_line_contract (
  .clk        (core_clk),
  .rst_n      (core_rst_n_sync),
  .line_valid (rdo_line_valid),
  .line_sof   (rdo_line_sof),
  .line_done  (rdo_line_done)
);

bind dibr clear_contract #(.PROVE (1'b1)) u_clear_contract (
  .clk        (core_clk),
  .rst_n      (core_rst_n_sync),
  .clear_busy (clear_busy)
);
