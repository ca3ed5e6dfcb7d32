// =============================================================================
// disparity_first_beat.sv
// First splat beat after reset, disparity unit
// =============================================================================

bind dibr first_transfer_contract #(.PROVE (1'b0)) u_pix_contract (
  .clk   (core_clk),
  .rst_n (core_rst_n_sync),
  .valid (pix_valid),
  .ready (pix_ready),
  .sof   (pix_sof)
);

bind dibr first_transfer_contract #(.PROVE (1'b1)) u_spl_contract (
  .clk   (core_clk),
  .rst_n (core_rst_n_sync),
  .valid (spl_valid),
  .ready (spl_ready),
  .sof   (spl_sof)
);
