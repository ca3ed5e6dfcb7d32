// =============================================================================
// dibr_holefill.sv
// Hole fill of each splatted line
// =============================================================================

module dibr_holefill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear_busy,

  // Splat readout port
  input  logic         rdo_line_valid,
  input  logic         rdo_line_sof,
  input  logic [1:0]   rdo_line_frame,
  output logic         rdo_line_done,
  output logic         rdo_rd_en,
  output logic [7:0]   rdo_rd_word,
  input  logic [127:0] rdo_rd_data,
  input  logic         rdo_rd_data_valid,
  output logic         rdo_clr_en,
  output logic [7:0]   rdo_clr_word,

  // Parameters
  input  logic [23:0]  param_background,
  input  logic [127:0] param_weights,

  // Filled beats to the output stage
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [95:0]  fill_data,
  output logic         fill_sof,
  output logic         fill_eol,
  output logic [1:0]   fill_frame
);

  // Cycles from the product register to the quotients, and to the cycle in
  // which a result is counted in the output buffer
  localparam int QuotientDelay = 4;
  localparam int ResultDelay   = 10;

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_take;
  logic [115:0] beat_pixels;
  logic         beat_first;
  logic         beat_last;
  logic         beat_sof;
  logic [1:0]   beat_frame;
  logic         room;

  assign beat_take = beat_valid && room;

  dibr_holefill_readout u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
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
    .beat_valid        (beat_valid),
    .beat_take         (beat_take),
    .beat_pixels       (beat_pixels),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_sof          (beat_sof),
    .beat_frame        (beat_frame)
  );

  // ---------------------------------------------------------------------------
  // Parameter copies
  // ---------------------------------------------------------------------------

  logic         frame_start;
  logic [23:0]  background;
  logic [127:0] weights;

  dibr_holefill_params u_params (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .load             (frame_start),
    .param_background (param_background),
    .param_weights    (param_weights),
    .background       (background),
    .weights          (weights)
  );

  // ---------------------------------------------------------------------------
  // Window and carry
  // ---------------------------------------------------------------------------

  logic         window_valid;
  logic [239:0] window_weight;
  logic [239:0] window_color;
  logic [39:0]  window_lane_weight;
  logic [95:0]  window_lane_color;
  logic [3:0]   window_lane_pass;
  logic         window_first;
  logic         window_last;
  logic         window_sof;
  logic [1:0]   window_frame;

  dibr_holefill_window u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_take          (beat_take),
    .beat_pixels        (beat_pixels),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_sof           (beat_sof),
    .beat_frame         (beat_frame),
    .background         (background),
    .weights            (weights),
    .frame_start        (frame_start),
    .window_valid       (window_valid),
    .window_weight      (window_weight),
    .window_color       (window_color),
    .window_lane_weight (window_lane_weight),
    .window_lane_color  (window_lane_color),
    .window_lane_pass   (window_lane_pass),
    .window_first       (window_first),
    .window_last        (window_last),
    .window_sof         (window_sof),
    .window_frame       (window_frame)
  );

  // ---------------------------------------------------------------------------
  // Tap products
  // ---------------------------------------------------------------------------

  logic         taps_valid;
  logic [479:0] taps_product;
  logic [215:0] taps_lane_product;
  logic [43:0]  taps_divisor;
  logic [3:0]   taps_pass;
  logic         taps_first;
  logic         taps_last;
  logic         taps_sof;
  logic [1:0]   taps_frame;

  dibr_holefill_taps u_taps (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_valid       (window_valid),
    .window_weight      (window_weight),
    .window_color       (window_color),
    .window_lane_weight (window_lane_weight),
    .window_lane_color  (window_lane_color),
    .window_lane_pass   (window_lane_pass),
    .window_first       (window_first),
    .window_last        (window_last),
    .window_sof         (window_sof),
    .window_frame       (window_frame),
    .taps_valid         (taps_valid),
    .taps_product       (taps_product),
    .taps_lane_product  (taps_lane_product),
    .taps_divisor       (taps_divisor),
    .taps_pass          (taps_pass),
    .taps_first         (taps_first),
    .taps_last          (taps_last),
    .taps_sof           (taps_sof),
    .taps_frame         (taps_frame)
  );

  // ---------------------------------------------------------------------------
  // Weighted sums and division per lane
  // ---------------------------------------------------------------------------

  logic [95:0] quotient;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [56:0] numerator;
    logic [10:0] divisor;

    dibr_holefill_sum u_sum (
      .clk          (clk),
      .tap_product  (taps_product[48*lane +: 336]),
      .lane_product (taps_lane_product[54*lane +: 54]),
      .lane_divisor (taps_divisor[11*lane +: 11]),
      .lane_pass    (taps_pass[lane]),
      .numerator    (numerator),
      .divisor      (divisor)
    );

    dibr_holefill_divide u_divide (
      .clk       (clk),
      .numerator (numerator),
      .divisor   (divisor),
      .quotient  (quotient[24*lane +: 24])
    );
  end

  // ---------------------------------------------------------------------------
  // Beat tags
  // ---------------------------------------------------------------------------

  logic [ResultDelay-1:0] tag_valid_q;
  logic [3:0]             tag_q [QuotientDelay];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[ResultDelay-2:0], taps_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= {taps_first && taps_sof, taps_last, taps_frame};
    for (int stage = 1; stage < QuotientDelay; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // A result is written as soon as its quotients are ready, and counted only
  // when the fixed filter latency has passed, which sets the east port timing.
  dibr_holefill_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .admit       (beat_take),
    .room        (room),
    .write       (tag_valid_q[QuotientDelay-1]),
    .write_data  ({tag_q[QuotientDelay-1], quotient}),
    .reveal      (tag_valid_q[ResultDelay-1]),
    .read_valid  (fill_valid),
    .read_ready  (fill_ready),
    .read_data   ({fill_sof, fill_eol, fill_frame, fill_data})
  );

endmodule
