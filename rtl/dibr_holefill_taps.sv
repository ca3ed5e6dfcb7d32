// =============================================================================
// dibr_holefill_taps.sv
// Tap products shared by the four lanes
// =============================================================================

module dibr_holefill_taps (
  input  logic           clk,
  input  logic           rst_n,

  // Window
  input  logic           window_valid,
  input  logic [239:0]   window_weight,
  input  logic [239:0]   window_color,
  input  logic [39:0]    window_lane_weight,
  input  logic [95:0]    window_lane_color,
  input  logic [3:0]     window_lane_pass,
  input  logic           window_first,
  input  logic           window_last,
  input  logic           window_sof,
  input  logic [1:0]     window_frame,

  // Products and weight sums
  output logic           taps_valid,
  output logic [479:0]   taps_product,
  output logic [215:0]   taps_lane_product,
  output logic [43:0]    taps_divisor,
  output logic [3:0]     taps_pass,
  output logic           taps_first,
  output logic           taps_last,
  output logic           taps_sof,
  output logic [1:0]     taps_frame
);

  // ---------------------------------------------------------------------------
  // Weight sums
  // ---------------------------------------------------------------------------

  // A lane that passes one color through divides by 1.
  logic [10:0] divisor_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      divisor_next[lane] = 11'(window_lane_weight[10*lane +: 10]);
      for (int k = 0; k < 7; k++) begin
        if (k != 3) begin
          divisor_next[lane] = divisor_next[lane] + 11'(window_weight[24*(lane+k) +: 8]);
        end
      end
      if (window_lane_pass[lane]) begin
        divisor_next[lane] = 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product register
  // ---------------------------------------------------------------------------

  // Each window pixel is weighted once and its products serve every lane
  // that takes it as a tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 10; index++) begin
      for (int channel = 0; channel < 3; channel++) begin
        taps_product[48*index+16*channel +: 16] <= window_weight[24*index+8*channel +: 8]
                                                   * window_color[24*index+8*channel +: 8];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int channel = 0; channel < 3; channel++) begin
        taps_lane_product[54*lane+18*channel +: 18] <= window_lane_weight[10*lane +: 10]
                                                       * window_lane_color[24*lane+8*channel +: 8];
      end
      taps_divisor[11*lane +: 11] <= divisor_next[lane];
    end
    taps_pass  <= window_lane_pass;
    taps_first <= window_first;
    taps_last  <= window_last;
    taps_sof   <= window_sof;
    taps_frame <= window_frame;
  end

endmodule
