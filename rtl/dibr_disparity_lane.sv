// =============================================================================
// dibr_disparity_lane.sv
// Disparity and target column of one lane
// =============================================================================

module dibr_disparity_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,

  // Stage 1
  input  logic [7:0]        depth,
  input  logic [7:0]        zero_parallax,
  input  logic signed [15:0] gain,

  // Stage 3
  input  logic [9:0]        column,
  input  logic [5:0]        limit,
  output logic [9:0]        target,
  output logic              target_valid
);

  // ---------------------------------------------------------------------------
  // Stage 1: gain products, split in three
  // ---------------------------------------------------------------------------

  logic signed [8:0] offset;

  assign offset = $signed({1'b0, depth}) - $signed({1'b0, zero_parallax});

  logic signed [18:0] s2_product_0_q;
  logic signed [18:0] s2_product_1_q;
  logic signed [18:0] s2_product_2_q;

  always_ff @(posedge clk) begin
    s2_product_0_q <= $signed({1'b0, offset[2:0]}) * gain;
    s2_product_1_q <= $signed({1'b0, offset[5:3]}) * gain;
    s2_product_2_q <= $signed(offset[8:6]) * gain;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: rounded disparity
  // ---------------------------------------------------------------------------

  logic signed [24:0] product_sum;

  assign product_sum = 25'(s2_product_0_q)
                       + (25'(s2_product_1_q) <<< 3)
                       + (25'(s2_product_2_q) <<< 6)
                       + 25'sd128;

  logic signed [16:0] rounded;
  logic signed [16:0] s3_disparity_q;

  assign rounded = 17'(product_sum >>> 8);

  always_ff @(posedge clk) begin
    s3_disparity_q <= rounded;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: clamp and target column
  // ---------------------------------------------------------------------------

  logic signed [16:0] limit_high;
  logic signed [16:0] limit_low;
  logic signed [6:0]  disparity;
  logic signed [11:0] target_full;

  assign limit_high  = $signed({11'd0, limit});
  assign limit_low   = -limit_high;
  assign disparity   = (s3_disparity_q > limit_high) ? 7'(limit_high)
                     : ((s3_disparity_q < limit_low) ? 7'(limit_low) : 7'(s3_disparity_q));
  assign target_full = $signed({2'b00, column}) + 12'(LANE) + 12'(disparity);

  assign target       = target_full[9:0];
  assign target_valid = (target_full >= 12'sd0) && (target_full <= 12'sd1023);

endmodule
