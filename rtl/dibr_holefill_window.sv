// =============================================================================
// dibr_holefill_window.sv
// Filter window, tap weights and background carry
// =============================================================================

module dibr_holefill_window (
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the readout
  input  logic         beat_take,
  input  logic [115:0] beat_pixels,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_sof,
  input  logic [1:0]   beat_frame,

  // Parameter copies and their load
  input  logic [23:0]  background,
  input  logic [127:0] weights,
  output logic         frame_start,

  // Window to the product stage
  output logic         window_valid,
  output logic [239:0] window_weight,
  output logic [239:0] window_color,
  output logic [39:0]  window_lane_weight,
  output logic [95:0]  window_lane_color,
  output logic [3:0]   window_lane_pass,
  output logic         window_first,
  output logic         window_last,
  output logic         window_sof,
  output logic [1:0]   window_frame
);

  // ---------------------------------------------------------------------------
  // Held beat
  // ---------------------------------------------------------------------------

  // A beat waits here for the next one, whose first three pixels are its
  // right taps. The last beat of a line has none and leaves at once.
  logic         held_valid_q;
  logic [115:0] held_pixels_q;
  logic         held_first_q;
  logic         held_last_q;
  logic         held_sof_q;
  logic [1:0]   held_frame_q;
  logic         emit;

  assign emit = held_valid_q && (held_last_q || beat_take);

  // The weights are looked up while a beat is held, so the copies change as
  // the first beat of a frame enters this register. The beat ahead of it is
  // the last of a line and leaves in that cycle.
  assign frame_start = beat_take && beat_first && beat_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (beat_take) begin
      held_valid_q <= 1'b1;
    end else if (emit) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      held_pixels_q <= beat_pixels;
      held_first_q  <= beat_first;
      held_last_q   <= beat_last;
      held_sof_q    <= beat_sof;
      held_frame_q  <= beat_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry chain
  // ---------------------------------------------------------------------------

  // A carry is {background, depth[7:4], color}. The line-start value is
  // flagged, and the flag selects the BACKGROUND copy below.
  logic [86:0]  previous_pixels_q;
  logic [28:0]  carry_q;
  logic [28:0]  lane_carry [5];

  always_comb begin
    lane_carry[0] = held_first_q ? {1'b1, 28'd0} : carry_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (held_pixels_q[29*lane+28]) begin
        lane_carry[lane+1] = {1'b0, held_pixels_q[29*lane +: 28]};
      end else begin
        lane_carry[lane+1] = lane_carry[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      carry_q           <= lane_carry[4];
      previous_pixels_q <= held_pixels_q[115:29];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight lookup
  // ---------------------------------------------------------------------------

  // Pixels beyond either end of the line are absent. An absent pixel weighs
  // 0, so it drops out of every sum that it enters.
  logic [289:0] pixels;
  logic [15:0]  weight_nonzero;
  logic         pixel_present [10];
  logic         pixel_nonzero [10];
  logic [7:0]   pixel_weight  [10];
  logic [23:0]  pixel_color   [10];

  assign pixels[86:0]    = held_first_q ? '0 : previous_pixels_q;
  assign pixels[202:87]  = held_pixels_q;
  assign pixels[289:203] = held_last_q ? '0 : beat_pixels[86:0];

  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      weight_nonzero[bin] = |weights[8*bin +: 8];
    end

    for (int index = 0; index < 10; index++) begin
      pixel_present[index] = pixels[29*index+28];
      pixel_nonzero[index] = pixel_present[index] && weight_nonzero[pixels[29*index+24 +: 4]];
      pixel_weight[index]  = pixel_present[index] ? weights[8*pixels[29*index+24 +: 4] +: 8] : 8'd0;
      pixel_color[index]   = pixels[29*index +: 24];
    end
  end

  // ---------------------------------------------------------------------------
  // Carry slot of each lane
  // ---------------------------------------------------------------------------

  // Every empty left tap of a lane is its carry, so the carry enters the sum
  // once with its weight times the number of empty left taps. A present
  // pixel, or a hole whose taps all weigh 0, passes one color through this
  // slot with weight 1 instead.
  logic [9:0]  lane_weight [4];
  logic [23:0] lane_color  [4];
  logic        lane_pass   [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0]  carry_weight;
      logic        carry_nonzero;
      logic [23:0] carry_color;
      logic [1:0]  empty_left;
      logic [9:0]  carry_total;
      logic        any_nonzero;

      carry_weight  = weights[8*lane_carry[lane][27:24] +: 8];
      carry_nonzero = weight_nonzero[lane_carry[lane][27:24]];
      carry_color   = lane_carry[lane][28] ? background : lane_carry[lane][23:0];

      empty_left = 2'(!pixel_present[lane]) + 2'(!pixel_present[lane+1]) + 2'(!pixel_present[lane+2]);

      case (empty_left)
        2'd0:    carry_total = 10'd0;
        2'd1:    carry_total = {2'b00, carry_weight};
        2'd2:    carry_total = {1'b0, carry_weight, 1'b0};
        default: carry_total = {2'b00, carry_weight} + {1'b0, carry_weight, 1'b0};
      endcase

      any_nonzero = (empty_left != 2'd0 && carry_nonzero);
      for (int k = 0; k < 7; k++) begin
        if (k != 3) begin
          any_nonzero = any_nonzero | pixel_nonzero[lane+k];
        end
      end

      lane_pass[lane]   = pixel_present[lane+3] || !any_nonzero;
      lane_weight[lane] = lane_pass[lane] ? 10'd1 : carry_total;
      lane_color[lane]  = pixel_present[lane+3] ? pixel_color[lane+3] : carry_color;
    end
  end

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= emit;
    end
  end

  // Each pixel weight is registered once per channel, so that every copy
  // drives one multiplier. A single copy, fanning out to three multipliers
  // and the weight sums, missed the period after placement.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 10; index++) begin
      for (int channel = 0; channel < 3; channel++) begin
        window_weight[24*index+8*channel +: 8] <= pixel_weight[index];
      end
      window_color[24*index +: 24] <= pixel_color[index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      window_lane_weight[10*lane +: 10] <= lane_weight[lane];
      window_lane_color[24*lane +: 24]  <= lane_color[lane];
      window_lane_pass[lane]            <= lane_pass[lane];
    end
    window_first <= held_first_q;
    window_last  <= held_last_q;
    window_sof   <= held_sof_q;
    window_frame <= held_frame_q;
  end

endmodule
