// =============================================================================
// dibr_project_position.sv
// Phase-scaled source positions and blend weight per block
// =============================================================================

module dibr_project_position (
  input  logic        clk,
  input  logic        rst_n,

  // Block at issue
  input  logic        block_valid,
  input  logic [31:0] vector,
  input  logic [10:0] line,
  input  logic [6:0]  column,

  // Parameter copies
  input  logic [7:0]  phase,
  input  logic [7:0]  conf_scale,
  input  logic [7:0]  block_row_last,

  // Block register, valid from five cycles after issue
  output logic [8:0]  block_row,
  output logic [15:0] block_ua,
  output logic [15:0] block_ub,
  output logic [5:0]  block_word_a,
  output logic [5:0]  block_word_b,
  output logic [2:0]  block_slot_even_a,
  output logic [2:0]  block_slot_odd_a,
  output logic [2:0]  block_slot_even_b,
  output logic [2:0]  block_slot_odd_b,
  output logic        block_parity_a,
  output logic        block_parity_b,
  output logic [3:0]  block_frac_a,
  output logic [3:0]  block_frac_b,
  output logic [15:0] block_weight
);

  // ---------------------------------------------------------------------------
  // Stage 1: vector fields
  // ---------------------------------------------------------------------------

  logic               s1_valid_q;
  logic signed [12:0] s1_vx_q;
  logic signed [10:0] s1_vy_q;
  logic [7:0]         s1_conf_q;
  logic [10:0]        s1_line_q;
  logic [6:0]         s1_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_vx_q     <= vector[12:0];
    s1_vy_q     <= vector[23:13];
    s1_conf_q   <= vector[31:24];
    s1_line_q   <= line;
    s1_column_q <= column;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: phase and confidence products, split by nibble
  // ---------------------------------------------------------------------------

  logic               s2_valid_q;
  logic signed [17:0] s2_pvx_lo_q;
  logic signed [17:0] s2_pvx_hi_q;
  logic signed [15:0] s2_pvy_lo_q;
  logic signed [15:0] s2_pvy_hi_q;
  logic [11:0]        s2_conf_lo_q;
  logic [11:0]        s2_conf_hi_q;
  logic signed [12:0] s2_vx_q;
  logic signed [10:0] s2_vy_q;
  logic [10:0]        s2_line_q;
  logic [6:0]         s2_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_pvx_lo_q  <= s1_vx_q * $signed({1'b0, phase[3:0]});
    s2_pvx_hi_q  <= s1_vx_q * $signed({1'b0, phase[7:4]});
    s2_pvy_lo_q  <= s1_vy_q * $signed({1'b0, phase[3:0]});
    s2_pvy_hi_q  <= s1_vy_q * $signed({1'b0, phase[7:4]});
    s2_conf_lo_q <= s1_conf_q * conf_scale[3:0];
    s2_conf_hi_q <= s1_conf_q * conf_scale[7:4];
    s2_vx_q      <= s1_vx_q;
    s2_vy_q      <= s1_vy_q;
    s2_line_q    <= s1_line_q;
    s2_column_q  <= s1_column_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: shifts toward frame A and scaled confidence
  // ---------------------------------------------------------------------------

  logic signed [21:0] pvx_sum;
  logic signed [19:0] pvy_sum;
  logic [15:0]        conf_sum;
  logic signed [13:0] shift_ax;
  logic signed [11:0] shift_ay;

  assign pvx_sum  = (22'(s2_pvx_hi_q) <<< 4) + 22'(s2_pvx_lo_q) + 22'sd128;
  assign pvy_sum  = (20'(s2_pvy_hi_q) <<< 4) + 20'(s2_pvy_lo_q) + 20'sd128;
  assign conf_sum = ({4'b0000, s2_conf_hi_q} << 4) + {4'b0000, s2_conf_lo_q};
  assign shift_ax = 14'(pvx_sum >>> 8);
  assign shift_ay = 12'(pvy_sum >>> 8);

  logic               s3_valid_q;
  logic signed [13:0] s3_shift_ax_q;
  logic signed [11:0] s3_shift_ay_q;
  logic [7:0]         s3_conf_q;
  logic signed [12:0] s3_vx_q;
  logic signed [10:0] s3_vy_q;
  logic [10:0]        s3_line_q;
  logic [6:0]         s3_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_shift_ax_q <= shift_ax;
    s3_shift_ay_q <= shift_ay;
    s3_conf_q     <= (conf_sum >= 16'd4080) ? 8'd255 : 8'(conf_sum >> 4);
    s3_vx_q       <= s2_vx_q;
    s3_vy_q       <= s2_vy_q;
    s3_line_q     <= s2_line_q;
    s3_column_q   <= s2_column_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: source positions and window rows
  // ---------------------------------------------------------------------------

  logic signed [15:0] pixel_x4;
  logic signed [15:0] pixel_y4;
  logic [8:0]         row;
  logic [8:0]         row_last;
  logic [8:0]         row_low;
  logic [8:0]         row_high;

  assign pixel_x4 = $signed({4'b0000, s3_column_q, 5'b00000});
  assign pixel_y4 = $signed({3'b000, s3_line_q, 2'b00});
  assign row      = s3_line_q[10:2];
  assign row_last = {block_row_last, 1'b1};
  assign row_low  = (row < 9'd6) ? 9'd0 : row - 9'd6;
  assign row_high = (({1'b0, row} + 10'd7) > {1'b0, row_last}) ? row_last : row + 9'd7;

  logic               s4_valid_q;
  logic signed [15:0] s4_ua_q;
  logic signed [15:0] s4_ub_q;
  logic signed [15:0] s4_va_q;
  logic signed [15:0] s4_vb_q;
  logic [8:0]         s4_conf2_q;
  logic [8:0]         s4_row_low_q;
  logic [8:0]         s4_row_high_q;
  logic [8:0]         s4_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_ua_q       <= pixel_x4 - 16'(s3_shift_ax_q);
    s4_ub_q       <= pixel_x4 + 16'(s3_vx_q) - 16'(s3_shift_ax_q);
    s4_va_q       <= pixel_y4 - 16'(s3_shift_ay_q);
    s4_vb_q       <= pixel_y4 + 16'(s3_vy_q) - 16'(s3_shift_ay_q);
    s4_conf2_q    <= {1'b0, s3_conf_q} + {8'd0, s3_conf_q[7]};
    s4_row_low_q  <= row_low;
    s4_row_high_q <= row_high;
    s4_row_q      <= row;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: vertical clamp, first word and weight products
  // ---------------------------------------------------------------------------

  logic signed [15:0] v_low;
  logic signed [15:0] v_high;
  logic [12:0]        va_clamped;
  logic [12:0]        vb_clamped;
  logic signed [15:0] ua_clamped;
  logic signed [15:0] ub_clamped;
  logic signed [8:0]  phase_offset;

  assign v_low        = $signed({3'b000, s4_row_low_q, 4'b0000});
  assign v_high       = $signed({3'b000, s4_row_high_q, 4'b0000});
  assign va_clamped   = (s4_va_q < v_low) ? 13'(v_low) : ((s4_va_q > v_high) ? 13'(v_high) : 13'(s4_va_q));
  assign vb_clamped   = (s4_vb_q < v_low) ? 13'(v_low) : ((s4_vb_q > v_high) ? 13'(v_high) : 13'(s4_vb_q));
  assign ua_clamped   = (s4_ua_q < 16'sd0) ? 16'sd0 : ((s4_ua_q > 16'sd4080) ? 16'sd4080 : s4_ua_q);
  assign ub_clamped   = (s4_ub_q < 16'sd0) ? 16'sd0 : ((s4_ub_q > 16'sd4080) ? 16'sd4080 : s4_ub_q);
  assign phase_offset = $signed({1'b0, phase}) - 9'sd128;

  logic               s5_valid_q;
  logic [12:0]        s5_va_q;
  logic [12:0]        s5_vb_q;
  logic [5:0]         s5_word_a_q;
  logic [5:0]         s5_word_b_q;
  logic signed [14:0] s5_weight_lo_q;
  logic signed [13:0] s5_weight_hi_q;
  logic signed [15:0] s5_ua_q;
  logic signed [15:0] s5_ub_q;
  logic [8:0]         s5_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_va_q        <= va_clamped;
    s5_vb_q        <= vb_clamped;
    s5_word_a_q    <= 6'(ua_clamped >>> 6);
    s5_word_b_q    <= 6'(ub_clamped >>> 6);
    s5_weight_lo_q <= phase_offset * $signed({1'b0, s4_conf2_q[4:0]});
    s5_weight_hi_q <= phase_offset * $signed({1'b0, s4_conf2_q[8:5]});
    s5_ua_q        <= s4_ua_q;
    s5_ub_q        <= s4_ub_q;
    s5_row_q       <= s4_row_q;
  end

  // ---------------------------------------------------------------------------
  // Block register
  // ---------------------------------------------------------------------------

  // Blocks are at least two cycles apart, so the register holds each block
  // for all of its beats.
  logic [8:0]  row_a;
  logic [8:0]  row_b;
  logic [15:0] weight_sum;

  assign row_a      = s5_va_q[12:4];
  assign row_b      = s5_vb_q[12:4];
  assign weight_sum = 16'h8000 + 16'(s5_weight_lo_q) + (16'(s5_weight_hi_q) << 5);

  always_ff @(posedge clk) begin
    if (s5_valid_q) begin
      block_row         <= s5_row_q;
      block_ua          <= s5_ua_q;
      block_ub          <= s5_ub_q;
      block_word_a      <= s5_word_a_q;
      block_word_b      <= s5_word_b_q;
      block_slot_even_a <= 3'((row_a + 9'd1) >> 1);
      block_slot_odd_a  <= row_a[3:1];
      block_slot_even_b <= 3'((row_b + 9'd1) >> 1);
      block_slot_odd_b  <= row_b[3:1];
      block_parity_a    <= row_a[0];
      block_parity_b    <= row_b[0];
      block_frac_a      <= s5_va_q[3:0];
      block_frac_b      <= s5_vb_q[3:0];
      block_weight      <= weight_sum;
    end
  end

endmodule
