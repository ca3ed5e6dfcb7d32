// =============================================================================
// dibr_project_bilinear.sv
// Bilinear depth sample of one map for one lane
// =============================================================================

module dibr_project_bilinear (
  input  logic        clk,

  // Beat fields, stage 7
  input  logic [4:0]  pixel,
  input  logic [15:0] u_block,
  input  logic        word_lsb,

  // Window rows j and j+1 from the first word, stage 11
  input  logic [63:0] row0,
  input  logic [63:0] row1,

  // Vertical fraction, stage 14
  input  logic [3:0]  frac_v,

  // Sample, valid at stage 16
  output logic [7:0]  depth
);

  // ---------------------------------------------------------------------------
  // Stage 7: lane position, clamped to the window
  // ---------------------------------------------------------------------------

  logic signed [15:0] u_lane;

  assign u_lane = $signed(u_block) + $signed({9'd0, pixel, 2'b00});

  logic [11:0] s8_u_q;

  always_ff @(posedge clk) begin
    if (u_lane < 16'sd0) begin
      s8_u_q <= 12'd0;
    end else if (u_lane > 16'sd4080) begin
      s8_u_q <= 12'd4080;
    end else begin
      s8_u_q <= u_lane[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: sample offsets within the two words
  // ---------------------------------------------------------------------------

  logic       s8_word_lsb_q;
  logic [2:0] offset_left;
  logic [2:0] offset_right;

  always_ff @(posedge clk) begin
    s8_word_lsb_q <= word_lsb;
  end

  assign offset_left  = s8_u_q[6:4] - {s8_word_lsb_q, 2'b00};
  assign offset_right = (s8_u_q == 12'd4080) ? offset_left : offset_left + 3'd1;

  logic [2:0] s9_left_q;
  logic [2:0] s9_right_q;
  logic [3:0] s9_frac_q;
  logic [2:0] s10_left_q;
  logic [2:0] s10_right_q;
  logic [3:0] s10_frac_q;
  logic [2:0] s11_left_q;
  logic [2:0] s11_right_q;
  logic [3:0] s11_frac_q;

  always_ff @(posedge clk) begin
    s9_left_q   <= offset_left;
    s9_right_q  <= offset_right;
    s9_frac_q   <= s8_u_q[3:0];
    s10_left_q  <= s9_left_q;
    s10_right_q <= s9_right_q;
    s10_frac_q  <= s9_frac_q;
    s11_left_q  <= s10_left_q;
    s11_right_q <= s10_right_q;
    s11_frac_q  <= s10_frac_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 11: sample extraction
  // ---------------------------------------------------------------------------

  logic [7:0] s12_top_left_q;
  logic [7:0] s12_top_right_q;
  logic [7:0] s12_bottom_left_q;
  logic [7:0] s12_bottom_right_q;
  logic [3:0] s12_frac_q;

  always_ff @(posedge clk) begin
    s12_top_left_q     <= row0[8*s11_left_q +: 8];
    s12_top_right_q    <= row0[8*s11_right_q +: 8];
    s12_bottom_left_q  <= row1[8*s11_left_q +: 8];
    s12_bottom_right_q <= row1[8*s11_right_q +: 8];
    s12_frac_q         <= s11_frac_q;
  end

  // ---------------------------------------------------------------------------
  // Stages 12 and 13: horizontal interpolation
  // ---------------------------------------------------------------------------

  logic [4:0] frac_h_inverse;

  assign frac_h_inverse = 5'd16 - {1'b0, s12_frac_q};

  logic [11:0] s13_top_left_q;
  logic [11:0] s13_top_right_q;
  logic [11:0] s13_bottom_left_q;
  logic [11:0] s13_bottom_right_q;

  always_ff @(posedge clk) begin
    s13_top_left_q     <= 12'(s12_top_left_q * frac_h_inverse);
    s13_top_right_q    <= 12'(s12_top_right_q * s12_frac_q);
    s13_bottom_left_q  <= 12'(s12_bottom_left_q * frac_h_inverse);
    s13_bottom_right_q <= 12'(s12_bottom_right_q * s12_frac_q);
  end

  logic [11:0] s14_top_q;
  logic [11:0] s14_bottom_q;

  always_ff @(posedge clk) begin
    s14_top_q    <= s13_top_left_q + s13_top_right_q;
    s14_bottom_q <= s13_bottom_left_q + s13_bottom_right_q;
  end

  // ---------------------------------------------------------------------------
  // Stages 14 and 15: vertical interpolation
  // ---------------------------------------------------------------------------

  logic [4:0] frac_v_inverse;

  assign frac_v_inverse = 5'd16 - {1'b0, frac_v};

  logic [15:0] s15_top_q;
  logic [15:0] s15_bottom_q;

  always_ff @(posedge clk) begin
    s15_top_q    <= 16'(s14_top_q * frac_v_inverse);
    s15_bottom_q <= 16'(s14_bottom_q * frac_v);
  end

  logic [16:0] vertical_sum;

  assign vertical_sum = {1'b0, s15_top_q} + {1'b0, s15_bottom_q} + 17'd128;

  always_ff @(posedge clk) begin
    depth <= 8'(vertical_sum >> 8);
  end

endmodule
