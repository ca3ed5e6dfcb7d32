// =============================================================================
// dibr_ring.sv
// Register ring unit and parameter transfer
// =============================================================================

module dibr_ring #(
  parameter logic [5:0] RING_STATION = 6'h05
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         held_rst_n,
  input  logic         test_enable,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         frame_go,
  input  logic         clear_busy,
  input  logic         frame_error_event,
  output logic [7:0]   param_phase,
  output logic [15:0]  param_gain,
  output logic [7:0]   param_zero_parallax,
  output logic [5:0]   param_disp_limit,
  output logic [10:0]  param_lines,
  output logic [7:0]   param_conf_scale,
  output logic [23:0]  param_background,
  output logic [127:0] param_weights
);

  // ---------------------------------------------------------------------------
  // Bank layout
  // ---------------------------------------------------------------------------

  // {weights, background_hi, background_lo, conf_scale, lines, disp_limit,
  //  zero_parallax, gain, phase}
  localparam int BANK_WIDTH = 209;

  localparam logic [BANK_WIDTH-1:0] BANK_RESET = {
    128'h0f1f2f3f_4f5f6f7f_8f9fafbf_cfdfefff,
    8'h00,
    16'h0000,
    8'h10,
    11'd1080,
    6'd61,
    8'h80,
    16'h0100,
    8'h80
  };

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  logic [7:0]   stage_address;
  logic         stage_write;
  logic [15:0]  stage_write_data;
  logic [15:0]  stage_read_data;
  logic [7:0]   stage_phase;
  logic [15:0]  stage_gain;
  logic [7:0]   stage_zero_parallax;
  logic [5:0]   stage_disp_limit;
  logic [10:0]  stage_lines;
  logic [7:0]   stage_conf_scale;
  logic [15:0]  stage_background_lo;
  logic [7:0]   stage_background_hi;
  logic [127:0] stage_weights;
  logic         held_load;
  logic         req;
  logic         ack;
  logic         need_params;
  logic [15:0]  frame_count_gray;
  logic         error_toggle;
  logic         error_seen;

  dibr_ring_station #(
    .RING_STATION (RING_STATION)
  ) u_station (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .held_rst_n       (held_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .stage_address    (stage_address),
    .stage_write      (stage_write),
    .stage_write_data (stage_write_data),
    .stage_read_data  (stage_read_data),
    .held_load        (held_load),
    .req              (req),
    .ack              (ack),
    .need_params      (need_params),
    .frame_count_gray (frame_count_gray),
    .error_toggle     (error_toggle),
    .error_seen       (error_seen)
  );

  dibr_ring_staging u_staging (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .test_enable   (test_enable),
    .address       (stage_address),
    .write         (stage_write),
    .write_data    (stage_write_data),
    .read_data     (stage_read_data),
    .phase         (stage_phase),
    .gain          (stage_gain),
    .zero_parallax (stage_zero_parallax),
    .disp_limit    (stage_disp_limit),
    .lines         (stage_lines),
    .conf_scale    (stage_conf_scale),
    .background_lo (stage_background_lo),
    .background_hi (stage_background_hi),
    .weights       (stage_weights)
  );

  // Held bank
  // It has no ring reset, so a ring reset alone never changes what the core
  // can capture.
  logic [BANK_WIDTH-1:0] stage_bank;
  logic [BANK_WIDTH-1:0] held_bank;

  assign stage_bank = {
    stage_weights,
    stage_background_hi,
    stage_background_lo,
    stage_conf_scale,
    stage_lines,
    stage_disp_limit,
    stage_zero_parallax,
    stage_gain,
    stage_phase
  };

  dibr_ring_register #(
    .WIDTH       (BANK_WIDTH),
    .RESET_VALUE (BANK_RESET)
  ) u_held (
    .clk         (ring_clk),
    .rst_n       (held_rst_n),
    .test_enable (test_enable),
    .load        (held_load),
    .d           (stage_bank),
    .q           (held_bank)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic [BANK_WIDTH-1:0] captured_bank;

  dibr_ring_core #(
    .BANK_WIDTH (BANK_WIDTH),
    .BANK_RESET (BANK_RESET)
  ) u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .held_rst_n        (held_rst_n),
    .test_enable       (test_enable),
    .frame_go          (frame_go),
    .clear_busy        (clear_busy),
    .frame_error_event (frame_error_event),
    .req               (req),
    .held              (held_bank),
    .error_seen        (error_seen),
    .ack               (ack),
    .need_params       (need_params),
    .frame_count_gray  (frame_count_gray),
    .error_toggle      (error_toggle),
    .captured          (captured_bank)
  );

  assign {
    param_weights,
    param_background,
    param_conf_scale,
    param_lines,
    param_disp_limit,
    param_zero_parallax,
    param_gain,
    param_phase
  } = captured_bank;

endmodule
