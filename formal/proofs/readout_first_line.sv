// =============================================================================
// readout_first_line.sv
// First line taken by the hole-fill readout
// =============================================================================

// Assertion of dibr_holefill_readout, restated
module readout_first_line_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic issued_q,
  input logic rdo_line_sof
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      first_line_starts_frame : assert (!(start && !issued_q) || rdo_line_sof);
    end
  end

endmodule

bind dibr_holefill_readout readout_first_line_check u_first_line_check (.*);

bind dibr first_line_contract #(.PROVE (1'b0)) u_line_contract (
  .clk        (core_clk),
  .rst_n      (core_rst_n_sync),
  .line_valid (rdo_line_valid),
  .line_sof   (rdo_line_sof),
  .line_done  (rdo_line_done)
);

