// =============================================================================
// input_first_beat.sv
// First pixel beat after reset, input stage
// =============================================================================

bind dibr first_transfer_contract #(.PROVE (1'b1)) u_pix_contract (
  .clk   (core_clk),
  .rst_n (core_rst_n_sync),
  .valid (pix_valid),
  .ready (pix_ready),
  .sof   (pix_sof)
);
