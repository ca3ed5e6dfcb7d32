// =============================================================================
// dibr_disparity.sv
// Gain, zero parallax, clamp and target columns
// =============================================================================

module dibr_disparity #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [15:0]           param_gain,
  input  logic [7:0]            param_zero_parallax,
  input  logic [5:0]            param_disp_limit,

  // Projected depth
  input  logic                  dep_valid,
  output logic                  dep_ready,
  input  logic                  dep_first,
  input  logic [8*LANES-1:0]    dep_depth,

  // Pixel beats
  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic [24*LANES-1:0]   pix_color,
  input  logic                  pix_sof,
  input  logic                  pix_eol,
  input  logic [1:0]            pix_frame,

  // Splat beats
  output logic                  spl_valid,
  input  logic                  spl_ready,
  output logic [LANES-1:0]      spl_lane_valid,
  output logic [10*LANES-1:0]   spl_column,
  output logic [8*LANES-1:0]    spl_depth,
  output logic [24*LANES-1:0]   spl_color,
  output logic                  spl_sof,
  output logic                  spl_eol,
  output logic [1:0]            spl_frame
);

  localparam int PIX_WIDTH = 24 * LANES + 4;
  localparam int OUT_WIDTH = 19 * LANES;
  localparam int OUT_DEPTH = 5;

  // ---------------------------------------------------------------------------
  // Input skid buffers
  // ---------------------------------------------------------------------------

  // Colors wait in the pixel skid buffer and join the computed lanes at the
  // output, so they never travel through the disparity pipeline.
  logic                 issue;
  logic                 out_pop;
  logic                 depth_head_valid;
  logic [8*LANES:0]     depth_head;
  logic                 pix_head_valid;
  logic [PIX_WIDTH-1:0] pix_head;

  dibr_disparity_skid #(
    .WIDTH (8 * LANES + 1)
  ) u_depth_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dep_valid),
    .in_ready  (dep_ready),
    .in_data   ({dep_first, dep_depth}),
    .pop       (issue),
    .not_empty (depth_head_valid),
    .head_data (depth_head)
  );

  dibr_disparity_skid #(
    .WIDTH (PIX_WIDTH)
  ) u_pix_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pix_valid),
    .in_ready  (pix_ready),
    .in_data   ({pix_frame, pix_eol, pix_sof, pix_color}),
    .pop       (out_pop),
    .not_empty (pix_head_valid),
    .head_data (pix_head)
  );

  // ---------------------------------------------------------------------------
  // Issue against free output entries
  // ---------------------------------------------------------------------------

  logic [2:0] credit_q;
  logic       head_first;

  assign head_first = depth_head[8*LANES];
  assign issue      = depth_head_valid && (credit_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 3'(OUT_DEPTH);
    end else begin
      credit_q <= credit_q - {2'b00, issue} + {2'b00, out_pop};
    end
  end

  // Source column of lane 0, restarted by the first beat of each frame
  logic [9:0] column_q;
  logic [9:0] issue_column;

  assign issue_column = head_first ? 10'd0 : column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= 10'd0;
    end else if (issue) begin
      column_q <= issue_column + 10'(LANES);
    end
  end

  // ---------------------------------------------------------------------------
  // Parameter copy
  // ---------------------------------------------------------------------------

  logic               param_clk;
  logic signed [15:0] gain_copy_q;
  logic [7:0]         zero_parallax_copy_q;
  logic [5:0]         limit_copy_q;

  dibr_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (issue && head_first),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_copy_q          <= 16'sh0100;
      zero_parallax_copy_q <= 8'h80;
      limit_copy_q         <= 6'd61;
    end else begin
      gain_copy_q          <= param_gain;
      zero_parallax_copy_q <= param_zero_parallax;
      limit_copy_q         <= (param_disp_limit > 6'd61) ? 6'd61 : param_disp_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic [3:1]         valid_q;
  logic [8*LANES-1:0] depth_q [1:3];
  logic [9:0]         column_stage_q [1:3];
  logic [5:0]         limit_q [2:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], issue};
    end
  end

  // The copy is used in stage 1 only and the limit travels with the beat,
  // so the tail of a frame keeps its own parameters.
  always_ff @(posedge clk) begin
    depth_q[1]        <= depth_head[8*LANES-1:0];
    column_stage_q[1] <= issue_column;
    for (int s = 2; s <= 3; s++) begin
      depth_q[s]        <= depth_q[s-1];
      column_stage_q[s] <= column_stage_q[s-1];
    end
    limit_q[2] <= limit_copy_q;
    limit_q[3] <= limit_q[2];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [10*LANES-1:0] target;
  logic [LANES-1:0]    target_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dibr_disparity_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (clk),
      .depth         (depth_q[1][8*l +: 8]),
      .zero_parallax (zero_parallax_copy_q),
      .gain          (gain_copy_q),
      .column        (column_stage_q[3]),
      .limit         (limit_q[3]),
      .target        (target[10*l +: 10]),
      .target_valid  (target_valid[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Output buffer and splat port
  // ---------------------------------------------------------------------------

  logic                 lanes_valid;
  logic [OUT_WIDTH-1:0] out_head;

  dibr_disparity_fifo #(
    .WIDTH (OUT_WIDTH),
    .DEPTH (OUT_DEPTH)
  ) u_out_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (valid_q[3]),
    .push_data   ({depth_q[3], target, target_valid}),
    .pop         (out_pop),
    .not_empty   (lanes_valid),
    .head_data   (out_head)
  );

  assign spl_valid = lanes_valid && pix_head_valid;
  assign out_pop   = spl_valid && spl_ready;

  assign spl_lane_valid = out_head[LANES-1:0];
  assign spl_column     = out_head[11*LANES-1:LANES];
  assign spl_depth      = out_head[19*LANES-1:11*LANES];
  assign spl_color      = pix_head[24*LANES-1:0];
  assign spl_sof        = pix_head[24*LANES];
  assign spl_eol        = pix_head[24*LANES+1];
  assign spl_frame      = pix_head[24*LANES+3:24*LANES+2];

endmodule
