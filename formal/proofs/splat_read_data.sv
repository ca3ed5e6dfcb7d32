// =============================================================================
// splat_read_data.sv
// Readout data valid of the splat engine
// =============================================================================

bind dibr read_data_contract #(.PROVE (1'b1)) u_read_data_contract (
  .clk           (core_clk),
  .rst_n         (core_rst_n_sync),
  .rd_en         (rdo_rd_en),
  .rd_data_valid (rdo_rd_data_valid)
);
