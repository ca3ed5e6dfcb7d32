// =============================================================================
// dibr_harness.sv
// Whole-block proof harness in the functional mode
// =============================================================================

// Every input is free except the mode pins. ring_clk is free too, so the ring
// domain may take an edge at any step.
module dibr_harness (
  input  logic [95:0] up_data,
  input  logic        up_sof,
  input  logic        up_eol,
  input  logic [1:0]  up_frame,
  input  logic        up_valid,
  input  logic [63:0] fab_depth_data,
  input  logic        fab_depth_sof,
  input  logic [1:0]  fab_depth_frame,
  input  logic        fab_depth_valid,
  input  logic [31:0] fab_vec_data,
  input  logic        fab_vec_sof,
  input  logic [1:0]  fab_vec_frame,
  input  logic        fab_vec_valid,
  input  logic        sv_ready,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in
);

  logic core_clk;
  logic first_step;

  proof_clock u_clock (
    .clk        (core_clk),
    .first_step (first_step)
  );

  dibr #(
    .LANES        (4),
    .RING_STATION (6'h05)
  ) u_dibr (
    .up_ready        (),
    .fab_depth_ready (),
    .fab_vec_ready   (),
    .sv_data         (),
    .sv_sof          (),
    .sv_eol          (),
    .sv_frame        (),
    .sv_valid        (),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_out        (),
    .*
  );

  // Functional mode
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // Power-up with both resets taken
  always_comb begin
    if (first_step) begin
      assume (!u_dibr.u_core_reset_sync.stage1_q && !u_dibr.u_core_reset_sync.stage2_q);
      assume (!u_dibr.u_ring_reset_sync.stage1_q && !u_dibr.u_ring_reset_sync.stage2_q);
      assume (!u_dibr.u_held_reset_sync.stage1_q && !u_dibr.u_held_reset_sync.stage2_q);
      assume (!u_dibr.u_keep_reset_sync.stage1_q && !u_dibr.u_keep_reset_sync.stage2_q);
    end
  end

endmodule
