// =============================================================================
// dibr.sv
// Lobatse-DIBR view interpolator, top level
// =============================================================================

module dibr #(
  parameter int         LANES        = 4,
  parameter logic [5:0] RING_STATION = 6'h05
) (
  // West, upconverter pixels
  input  logic [95:0] up_data,
  input  logic        up_sof,
  input  logic        up_eol,
  input  logic [1:0]  up_frame,
  input  logic        up_valid,
  output logic        up_ready,

  // North, memory fabric
  input  logic [63:0] fab_depth_data,
  input  logic        fab_depth_sof,
  input  logic [1:0]  fab_depth_frame,
  input  logic        fab_depth_valid,
  output logic        fab_depth_ready,
  input  logic [31:0] fab_vec_data,
  input  logic        fab_vec_sof,
  input  logic [1:0]  fab_vec_frame,
  input  logic        fab_vec_valid,
  output logic        fab_vec_ready,

  // East, second view
  output logic [95:0] sv_data,
  output logic        sv_sof,
  output logic        sv_eol,
  output logic [1:0]  sv_frame,
  output logic        sv_valid,
  input  logic        sv_ready,

  // South, clocks, resets, ring and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic held_rst_n_raw;
  logic held_rst_n_sync;
  logic keep_rst_n_sync;

  dibr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  dibr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // The held bank is reset only while both resets are asserted, so that a
  // reset of either domain alone keeps the programmed view. The two pins meet
  // ahead of the first stage, and the bank sees only a ring_clk flop.
  assign held_rst_n_raw = core_rst_n | ring_rst_n;

  dibr_reset_sync u_held_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (held_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (held_rst_n_sync)
  );

  // The input streams' skid buffers and seek state keep the beats that they
  // took through a core reset alone, and are cleared, as at power-up, only
  // while both resets are asserted. The same two pins meet ahead of a
  // core_clk synchronizer.
  dibr_reset_sync u_keep_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (held_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (keep_rst_n_sync)
  );

  // Held-bank reset only with both resets
  // Both chains sample the pins at the same ring_clk edges, so the held-bank
  // reset is asserted two edges after both pins were seen low.
  held_reset_needs_both : assert property (
    @(posedge ring_clk) disable iff (test_mode !== 1'b0)
    !held_rst_n_sync |-> !ring_rst_n_sync && !$past(core_rst_n, 2)
  );

  // Stream reset only with both resets
  // It asserts at the same core_clk edge as the core reset, or later when
  // the ring reset pin falls last.
  keep_reset_needs_both : assert property (
    @(posedge core_clk) disable iff (test_mode !== 1'b0)
    !keep_rst_n_sync |-> !core_rst_n_sync && !$past(ring_rst_n, 2)
  );

  // ---------------------------------------------------------------------------
  // Scan ports until the chains are stitched
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------

  // Parameters
  logic [7:0]   param_phase;
  logic [15:0]  param_gain;
  logic [7:0]   param_zero_parallax;
  logic [5:0]   param_disp_limit;
  logic [10:0]  param_lines;
  logic [7:0]   param_conf_scale;
  logic [23:0]  param_background;
  logic [127:0] param_weights;

  // Frame control
  logic clear_busy;
  logic frame_go;
  logic frame_error_event;
  logic depth_hold;
  logic [1:0] depth_hold_frame;
  logic vec_hold;
  logic [1:0] vec_hold_frame;
  logic depth_error;
  logic vec_error;
  logic depth_drop;
  logic vec_drop;

  // Window and vector writes
  logic [3:0]  win_wr_en;
  logic [8:0]  win_wr_addr;
  logic [31:0] win_wr_data;
  logic        vec_wr_en;
  logic [7:0]  vec_wr_addr;
  logic [31:0] vec_wr_data;

  // Row tracking
  logic       proj_epoch;
  logic [8:0] read_row;
  logic [7:0] vec_row;
  logic       fab_epoch;
  logic [9:0] rows_ready;
  logic [8:0] vec_rows_ready;

  // Pixels and projected depth
  logic                  pix_valid;
  logic                  pix_ready;
  logic [24*LANES-1:0]   pix_color;
  logic                  pix_sof;
  logic                  pix_eol;
  logic [1:0]            pix_frame;
  logic                  dep_valid;
  logic                  dep_ready;
  logic                  dep_first;
  logic [8*LANES-1:0]    dep_depth;

  // Splat requests
  logic                  spl_valid;
  logic                  spl_ready;
  logic [LANES-1:0]      spl_lane_valid;
  logic [10*LANES-1:0]   spl_column;
  logic [8*LANES-1:0]    spl_depth;
  logic [24*LANES-1:0]   spl_color;
  logic                  spl_sof;
  logic                  spl_eol;
  logic [1:0]            spl_frame;

  // Readout of finished lines
  logic         rdo_line_valid;
  logic         rdo_line_sof;
  logic [1:0]   rdo_line_frame;
  logic         rdo_line_done;
  logic         rdo_rd_en;
  logic [7:0]   rdo_rd_word;
  logic [127:0] rdo_rd_data;
  logic         rdo_rd_data_valid;
  logic         rdo_clr_en;
  logic [7:0]   rdo_clr_word;

  // Filled beats
  logic        fill_valid;
  logic        fill_ready;
  logic [95:0] fill_data;
  logic        fill_sof;
  logic        fill_eol;
  logic [1:0]  fill_frame;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  dibr_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .keep_rst_n        (keep_rst_n_sync),
    .test_enable       (scan_en),
    .up_data           (up_data),
    .up_sof            (up_sof),
    .up_eol            (up_eol),
    .up_valid          (up_valid),
    .up_frame          (up_frame),
    .up_ready          (up_ready),
    .clear_busy        (clear_busy),
    .param_lines       (param_lines[10:3]),
    .depth_hold        (depth_hold),
    .depth_hold_frame  (depth_hold_frame),
    .vec_hold          (vec_hold),
    .vec_hold_frame    (vec_hold_frame),
    .depth_error       (depth_error),
    .vec_error         (vec_error),
    .frame_go          (frame_go),
    .depth_drop        (depth_drop),
    .vec_drop          (vec_drop),
    .frame_error_event (frame_error_event),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_color         (pix_color),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_frame         (pix_frame)
  );

  // ---------------------------------------------------------------------------
  // Fabric interface
  // ---------------------------------------------------------------------------

  dibr_fabric #(
    .LANES (LANES)
  ) u_fabric (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .keep_rst_n       (keep_rst_n_sync),
    .test_enable      (scan_en),
    .fab_depth_data   (fab_depth_data),
    .fab_depth_sof    (fab_depth_sof),
    .fab_depth_valid  (fab_depth_valid),
    .fab_depth_frame  (fab_depth_frame),
    .fab_depth_ready  (fab_depth_ready),
    .fab_vec_data     (fab_vec_data),
    .fab_vec_sof      (fab_vec_sof),
    .fab_vec_valid    (fab_vec_valid),
    .fab_vec_frame    (fab_vec_frame),
    .fab_vec_ready    (fab_vec_ready),
    .clear_busy       (clear_busy),
    .param_lines      (param_lines[10:3]),
    .frame_go         (frame_go),
    .depth_drop       (depth_drop),
    .vec_drop         (vec_drop),
    .depth_hold       (depth_hold),
    .depth_hold_frame (depth_hold_frame),
    .vec_hold         (vec_hold),
    .vec_hold_frame   (vec_hold_frame),
    .depth_error      (depth_error),
    .vec_error        (vec_error),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .vec_wr_en        (vec_wr_en),
    .vec_wr_addr      (vec_wr_addr),
    .vec_wr_data      (vec_wr_data),
    .proj_epoch       (proj_epoch),
    .read_row         (read_row),
    .vec_row          (vec_row),
    .fab_epoch        (fab_epoch),
    .rows_ready       (rows_ready),
    .vec_rows_ready   (vec_rows_ready)
  );

  // ---------------------------------------------------------------------------
  // Depth projection
  // ---------------------------------------------------------------------------

  dibr_project #(
    .LANES (LANES)
  ) u_project (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .param_phase      (param_phase),
    .param_conf_scale (param_conf_scale),
    .param_lines      (param_lines[10:3]),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .vec_wr_en        (vec_wr_en),
    .vec_wr_addr      (vec_wr_addr),
    .vec_wr_data      (vec_wr_data),
    .fab_epoch        (fab_epoch),
    .rows_ready       (rows_ready),
    .vec_rows_ready   (vec_rows_ready),
    .proj_epoch       (proj_epoch),
    .read_row         (read_row),
    .vec_row          (vec_row),
    .dep_valid        (dep_valid),
    .dep_ready        (dep_ready),
    .dep_first        (dep_first),
    .dep_depth        (dep_depth)
  );

  // ---------------------------------------------------------------------------
  // Disparity
  // ---------------------------------------------------------------------------

  dibr_disparity #(
    .LANES (LANES)
  ) u_disparity (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .test_enable         (scan_en),
    .param_gain          (param_gain),
    .param_zero_parallax (param_zero_parallax),
    .param_disp_limit    (param_disp_limit),
    .dep_valid           (dep_valid),
    .dep_ready           (dep_ready),
    .dep_first           (dep_first),
    .dep_depth           (dep_depth),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_color           (pix_color),
    .pix_sof             (pix_sof),
    .pix_eol             (pix_eol),
    .pix_frame           (pix_frame),
    .spl_valid           (spl_valid),
    .spl_ready           (spl_ready),
    .spl_lane_valid      (spl_lane_valid),
    .spl_column          (spl_column),
    .spl_depth           (spl_depth),
    .spl_color           (spl_color),
    .spl_sof             (spl_sof),
    .spl_eol             (spl_eol),
    .spl_frame           (spl_frame)
  );

  // ---------------------------------------------------------------------------
  // Splat engine
  // ---------------------------------------------------------------------------

  dibr_splat #(
    .LANES (LANES)
  ) u_splat (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .spl_valid         (spl_valid),
    .spl_ready         (spl_ready),
    .spl_lane_valid    (spl_lane_valid),
    .spl_column        (spl_column),
    .spl_depth         (spl_depth),
    .spl_color         (spl_color),
    .spl_sof           (spl_sof),
    .spl_eol           (spl_eol),
    .spl_frame         (spl_frame),
    .clear_busy        (clear_busy),
    .rdo_line_valid    (rdo_line_valid),
    .rdo_line_sof      (rdo_line_sof),
    .rdo_line_frame    (rdo_line_frame),
    .rdo_line_done     (rdo_line_done),
    .rdo_rd_en         (rdo_rd_en),
    .rdo_rd_word       (rdo_rd_word),
    .rdo_rd_data       (rdo_rd_data),
    .rdo_rd_data_valid (rdo_rd_data_valid),
    .rdo_clr_en        (rdo_clr_en),
    .rdo_clr_word      (rdo_clr_word)
  );

  // ---------------------------------------------------------------------------
  // Hole fill
  // ---------------------------------------------------------------------------

  dibr_holefill u_holefill (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .test_enable       (scan_en),
    .clear_busy        (clear_busy),
    .rdo_line_valid    (rdo_line_valid),
    .rdo_line_sof      (rdo_line_sof),
    .rdo_line_frame    (rdo_line_frame),
    .rdo_line_done     (rdo_line_done),
    .rdo_rd_en         (rdo_rd_en),
    .rdo_rd_word       (rdo_rd_word),
    .rdo_rd_data       (rdo_rd_data),
    .rdo_rd_data_valid (rdo_rd_data_valid),
    .rdo_clr_en        (rdo_clr_en),
    .rdo_clr_word      (rdo_clr_word),
    .param_background  (param_background),
    .param_weights     (param_weights),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_sof          (fill_sof),
    .fill_eol          (fill_eol),
    .fill_frame        (fill_frame)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  dibr_output u_output (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .fill_sof   (fill_sof),
    .fill_eol   (fill_eol),
    .fill_frame (fill_frame),
    .sv_valid   (sv_valid),
    .sv_ready   (sv_ready),
    .sv_data    (sv_data),
    .sv_sof     (sv_sof),
    .sv_eol     (sv_eol),
    .sv_frame   (sv_frame)
  );

  // ---------------------------------------------------------------------------
  // Register ring and parameter transfer
  // ---------------------------------------------------------------------------

  dibr_ring #(
    .RING_STATION (RING_STATION)
  ) u_ring (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_sync),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n_sync),
    .held_rst_n          (held_rst_n_sync),
    .test_enable         (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .frame_go            (frame_go),
    .clear_busy          (clear_busy),
    .frame_error_event   (frame_error_event),
    .param_phase         (param_phase),
    .param_gain          (param_gain),
    .param_zero_parallax (param_zero_parallax),
    .param_disp_limit    (param_disp_limit),
    .param_lines         (param_lines),
    .param_conf_scale    (param_conf_scale),
    .param_background    (param_background),
    .param_weights       (param_weights)
  );

endmodule
