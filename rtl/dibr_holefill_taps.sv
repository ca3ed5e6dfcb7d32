// =============================================================================
// dibr_holefill_taps.sv
// Depth weight lookup and tap selection
// =============================================================================

module dibr_holefill_taps (
  input  logic           clk,
  input  logic           rst_n,

  // Parameter copies
  input  logic [23:0]    background,
  input  logic [127:0]   weights,

  // Window
  input  logic           window_valid,
  input  logic [289:0]   window_pixels,
  input  logic [115:0]   window_carry,
  input  logic           window_first,
  input  logic           window_last,
  input  logic           window_sof,
  input  logic [1:0]     window_frame,

  // Six taps for each lane
  output logic           taps_valid,
  output logic [191:0]   taps_weight,
  output logic [575:0]   taps_color,
  output logic           taps_first,
  output logic           taps_last,
  output logic           taps_sof,
  output logic [1:0]     taps_frame
);

  // ---------------------------------------------------------------------------
  // Weight lookup
  // ---------------------------------------------------------------------------

  logic [15:0] weight_nonzero;
  logic [7:0]  pixel_weight   [10];
  logic        pixel_nonzero  [10];
  logic        pixel_present  [10];
  logic [23:0] pixel_color    [10];
  logic [7:0]  carry_weight   [4];
  logic        carry_nonzero  [4];
  logic [23:0] carry_color    [4];

  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      weight_nonzero[bin] = |weights[8*bin +: 8];
    end

    for (int index = 0; index < 10; index++) begin
      pixel_present[index] = window_pixels[29*index+28];
      pixel_weight[index]  = weights[8*window_pixels[29*index+24 +: 4] +: 8];
      pixel_nonzero[index] = weight_nonzero[window_pixels[29*index+24 +: 4]];
      pixel_color[index]   = window_pixels[29*index +: 24];
    end

    for (int lane = 0; lane < 4; lane++) begin
      carry_weight[lane]  = weights[8*window_carry[29*lane+24 +: 4] +: 8];
      carry_nonzero[lane] = weight_nonzero[window_carry[29*lane+24 +: 4]];
      carry_color[lane]   = window_carry[29*lane+28] ? background : window_carry[29*lane +: 24];
    end
  end

  // ---------------------------------------------------------------------------
  // Tap selection
  // ---------------------------------------------------------------------------

  // An empty left neighbour is replaced by the lane's carry, and an empty
  // right neighbour drops out with weight 0. A present pixel, or a hole whose
  // taps all weigh 0, passes one color through with weight 1, so the
  // divider returns that color unchanged.
  logic [191:0] weight_next;
  logic [575:0] color_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0]  tap_weight  [6];
      logic [23:0] tap_color   [6];
      logic        any_nonzero;

      any_nonzero = 1'b0;
      for (int k = 1; k <= 3; k++) begin
        if (pixel_present[lane+3-k]) begin
          tap_weight[k-1] = pixel_weight[lane+3-k];
          tap_color[k-1]  = pixel_color[lane+3-k];
          any_nonzero     = any_nonzero | pixel_nonzero[lane+3-k];
        end else begin
          tap_weight[k-1] = carry_weight[lane];
          tap_color[k-1]  = carry_color[lane];
          any_nonzero     = any_nonzero | carry_nonzero[lane];
        end

        tap_weight[k+2] = pixel_present[lane+3+k] ? pixel_weight[lane+3+k] : 8'd0;
        tap_color[k+2]  = pixel_color[lane+3+k];
        any_nonzero     = any_nonzero | (pixel_present[lane+3+k] & pixel_nonzero[lane+3+k]);
      end

      if (pixel_present[lane+3] || !any_nonzero) begin
        tap_weight[0] = 8'd1;
        tap_color[0]  = pixel_present[lane+3] ? pixel_color[lane+3] : carry_color[lane];
        for (int k = 1; k < 6; k++) begin
          tap_weight[k] = 8'd0;
        end
      end

      for (int k = 0; k < 6; k++) begin
        weight_next[48*lane+8*k +: 8]   = tap_weight[k];
        color_next[144*lane+24*k +: 24] = tap_color[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    taps_weight <= weight_next;
    taps_color  <= color_next;
    taps_first  <= window_first;
    taps_last   <= window_last;
    taps_sof    <= window_sof;
    taps_frame  <= window_frame;
  end

endmodule
