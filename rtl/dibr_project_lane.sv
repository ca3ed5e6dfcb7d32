// =============================================================================
// dibr_project_lane.sv
// Projected depth of one lane from both maps
// =============================================================================

module dibr_project_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,

  // Beat fields, stage 7
  input  logic [1:0]  beat,
  input  logic [15:0] ua,
  input  logic [15:0] ub,
  input  logic        word_lsb_a,
  input  logic        word_lsb_b,

  // Window rows, stage 11
  input  logic [63:0] row0_a,
  input  logic [63:0] row1_a,
  input  logic [63:0] row0_b,
  input  logic [63:0] row1_b,

  // Vertical fractions, stage 14
  input  logic [3:0]  frac_a,
  input  logic [3:0]  frac_b,

  // Blend weight of map B, stage 17
  input  logic [15:0] weight,

  // Projected depth, valid at stage 19
  output logic [7:0]  depth
);

  // ---------------------------------------------------------------------------
  // Samples of both maps
  // ---------------------------------------------------------------------------

  logic [4:0] pixel;
  logic [7:0] depth_a;
  logic [7:0] depth_b;

  assign pixel = 5'(beat * LANES) + 5'(LANE);

  dibr_project_bilinear u_map_a (
    .clk      (clk),
    .pixel    (pixel),
    .u_block  (ua),
    .word_lsb (word_lsb_a),
    .row0     (row0_a),
    .row1     (row1_a),
    .frac_v   (frac_a),
    .depth    (depth_a)
  );

  dibr_project_bilinear u_map_b (
    .clk      (clk),
    .pixel    (pixel),
    .u_block  (ub),
    .word_lsb (word_lsb_b),
    .row0     (row0_b),
    .row1     (row1_b),
    .frac_v   (frac_b),
    .depth    (depth_b)
  );

  // ---------------------------------------------------------------------------
  // Confidence blend
  // ---------------------------------------------------------------------------

  // dA*(65536-wB) + dB*wB is formed as dA*65536 + (dB-dA)*wB, with the
  // product split in two so that each stage holds one short adder tree.
  logic signed [8:0] s17_diff_q;
  logic [7:0]        s17_depth_a_q;

  always_ff @(posedge clk) begin
    s17_diff_q    <= $signed({1'b0, depth_b}) - $signed({1'b0, depth_a});
    s17_depth_a_q <= depth_a;
  end

  logic [19:0]        s18_product_lo_q;
  logic signed [20:0] s18_product_hi_q;
  logic [7:0]         s18_depth_a_q;

  always_ff @(posedge clk) begin
    s18_product_lo_q <= s17_diff_q[3:0] * weight;
    s18_product_hi_q <= $signed(s17_diff_q[8:4]) * $signed({1'b0, weight});
    s18_depth_a_q    <= s17_depth_a_q;
  end

  logic signed [25:0] blend_sum;
  logic [7:0]         blend_depth;

  assign blend_sum = $signed({2'b00, s18_depth_a_q, 16'h8000})
                     + $signed({6'd0, s18_product_lo_q})
                     + (26'(s18_product_hi_q) <<< 4);
  assign blend_depth = 8'(blend_sum >>> 16);

  always_ff @(posedge clk) begin
    if (blend_depth == 8'd0) begin
      depth <= 8'd1;
    end else begin
      depth <= blend_depth;
    end
  end

endmodule
