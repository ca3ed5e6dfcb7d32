// =============================================================================
// dibr_holefill_window.sv
// Ten-pixel filter window and background carry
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

  // Parameter copy load
  output logic         frame_start,

  // Window to the tap stage
  output logic         window_valid,
  output logic [289:0] window_pixels,
  output logic [115:0] window_carry,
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

  assign emit        = held_valid_q && (held_last_q || beat_take);
  assign frame_start = emit && held_first_q && held_sof_q;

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
  // flagged rather than filled in, so the tap stage supplies the background
  // of the frame that the beat belongs to.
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
  // Window register
  // ---------------------------------------------------------------------------

  // Pixels beyond either end of the line are marked absent.
  logic [86:0] left_pixels;
  logic [86:0] right_pixels;

  assign left_pixels  = held_first_q ? '0 : previous_pixels_q;
  assign right_pixels = held_last_q  ? '0 : beat_pixels[86:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    window_pixels <= {right_pixels, held_pixels_q, left_pixels};
    window_carry  <= {lane_carry[3], lane_carry[2], lane_carry[1], lane_carry[0]};
    window_first  <= held_first_q;
    window_last   <= held_last_q;
    window_sof    <= held_sof_q;
    window_frame  <= held_frame_q;
  end

endmodule
