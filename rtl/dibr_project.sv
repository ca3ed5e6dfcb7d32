// =============================================================================
// dibr_project.sv
// Depth windows, vector reads and projected depth per lane
// =============================================================================

module dibr_project #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [7:0]           param_phase,
  input  logic [7:0]           param_conf_scale,
  input  logic [10:3]          param_lines,

  // Window and vector writes
  input  logic [3:0]           win_wr_en,
  input  logic [8:0]           win_wr_addr,
  input  logic [31:0]          win_wr_data,
  input  logic                 vec_wr_en,
  input  logic [7:0]           vec_wr_addr,
  input  logic [31:0]          vec_wr_data,

  // Row tracking
  input  logic                 fab_epoch,
  input  logic [9:0]           rows_ready,
  input  logic [8:0]           vec_rows_ready,
  output logic                 proj_epoch,
  output logic [8:0]           read_row,
  output logic [7:0]           vec_row,

  // Projected depth beats
  output logic                 dep_valid,
  input  logic                 dep_ready,
  output logic                 dep_first,
  output logic [8*LANES-1:0]   dep_depth
);

  localparam int BLOCK_BEATS = 8 / LANES;
  localparam int OUT_DEPTH   = 24;
  localparam int VEC_DEPTH   = 5;

  logic       epoch_q;
  logic [7:0] phase_copy_q;
  logic [7:0] conf_scale_copy_q;
  logic [7:0] lines_copy_q;
  logic [7:0] block_row_last;

  assign block_row_last = lines_copy_q - 8'd1;

  // ---------------------------------------------------------------------------
  // Vector reads
  // ---------------------------------------------------------------------------

  logic        fetch_stripe_q;
  logic [10:0] fetch_line_q;
  logic [6:0]  fetch_column_q;
  logic [2:0]  fetch_credit_q;
  logic [2:0]  fetch_pending_q;
  logic        fetch_ok;
  logic        fetch;
  logic        fetch_first;
  logic        fetch_line_last;
  logic        block_commit;

  // A read is issued only against a free vector buffer entry.
  assign fetch_ok = (fab_epoch == epoch_q)
                    && (fetch_stripe_q == epoch_q)
                    && (vec_rows_ready > {1'b0, fetch_line_q[10:3]});

  assign fetch           = fetch_ok && (fetch_credit_q != 3'd0);
  assign fetch_first     = !fetch_stripe_q && (fetch_line_q == 11'd0) && (fetch_column_q == 7'd0);
  assign fetch_line_last = (fetch_line_q == {block_row_last, 3'b111});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stripe_q <= 1'b0;
      fetch_line_q   <= 11'd0;
      fetch_column_q <= 7'd0;
    end else if (fetch) begin
      fetch_column_q <= fetch_column_q + 7'd1;
      if (fetch_column_q == 7'd127) begin
        if (fetch_line_last) begin
          fetch_line_q   <= 11'd0;
          fetch_stripe_q <= !fetch_stripe_q;
        end else begin
          fetch_line_q <= fetch_line_q + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_credit_q  <= 3'(VEC_DEPTH);
      fetch_pending_q <= 3'd0;
    end else begin
      fetch_credit_q  <= fetch_credit_q - {2'b00, fetch} + {2'b00, block_commit};
      fetch_pending_q <= {fetch_pending_q[1:0], fetch};
    end
  end

  logic [31:0] vec_rd_data;

  dibr_sram_256x32 u_vec (
    .clk     (clk),
    .wr_en   (vec_wr_en),
    .wr_addr (vec_wr_addr),
    .wr_data (vec_wr_data),
    .rd_en   (fetch),
    .rd_addr ({fetch_line_q[3], fetch_column_q}),
    .rd_data (vec_rd_data)
  );

  logic        vector_valid;
  logic [31:0] vector;

  dibr_project_fifo #(
    .WIDTH (32),
    .DEPTH (VEC_DEPTH)
  ) u_vec_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (fetch_pending_q[2]),
    .push_data   (vec_rd_data),
    .pop         (block_commit),
    .not_empty   (vector_valid),
    .head_data   (vector)
  );

  // ---------------------------------------------------------------------------
  // Parameter copy
  // ---------------------------------------------------------------------------

  // The first vector read of a frame loads the copy. The previous frame has
  // left the position stages by then, because a stripe drains before the
  // fabric fills the next one.
  logic param_clk;

  dibr_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (fetch && fetch_first),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_copy_q      <= 8'h80;
      conf_scale_copy_q <= 8'h10;
      lines_copy_q      <= 8'd135;
    end else begin
      phase_copy_q      <= param_phase;
      conf_scale_copy_q <= param_conf_scale;
      if (param_lines[10:4] == 7'd0) begin
        lines_copy_q <= 8'd2;
      end else begin
        lines_copy_q <= param_lines[10:3];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block issue
  // ---------------------------------------------------------------------------

  logic        issue_stripe_q;
  logic [10:0] issue_line_q;
  logic [6:0]  issue_column_q;
  logic [4:0]  out_credit_q;
  logic        issue_busy_q;
  logic [1:0]  issue_beat_q;
  logic        issue_last_q;
  logic [9:0]  rows_needed;
  logic [9:0]  row_window_top;
  logic [9:0]  row_count;
  logic        issue_rows_ok;
  logic        issue_block_last;
  logic        out_pop;

  assign row_window_top   = {1'b0, issue_line_q[10:2]} + 10'd8;
  assign row_count        = {1'b0, lines_copy_q, 1'b0};
  assign rows_needed      = (row_window_top > row_count) ? row_count : row_window_top;
  assign issue_rows_ok    = (fab_epoch == epoch_q)
                            && (issue_stripe_q == epoch_q)
                            && (rows_ready >= rows_needed);
  assign issue_block_last = (issue_line_q == {block_row_last, 3'b111}) && (issue_column_q == 7'd127);

  // Every beat of a block is reserved in the output buffer at issue, so the
  // pipeline behind it never stalls.
  assign block_commit = !issue_busy_q
                        && vector_valid
                        && issue_rows_ok
                        && (out_credit_q >= 5'(BLOCK_BEATS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_stripe_q <= 1'b0;
      issue_line_q   <= 11'd0;
      issue_column_q <= 7'd0;
    end else if (block_commit) begin
      issue_column_q <= issue_column_q + 7'd1;
      if (issue_column_q == 7'd127) begin
        if (issue_line_q == {block_row_last, 3'b111}) begin
          issue_line_q   <= 11'd0;
          issue_stripe_q <= !issue_stripe_q;
        end else begin
          issue_line_q <= issue_line_q + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy_q <= 1'b0;
      issue_beat_q <= 2'd0;
      issue_last_q <= 1'b0;
    end else if (block_commit) begin
      issue_busy_q <= 1'b1;
      issue_beat_q <= 2'd1;
      issue_last_q <= issue_block_last;
    end else if (issue_busy_q) begin
      issue_beat_q <= issue_beat_q + 2'd1;
      if (issue_beat_q == 2'(BLOCK_BEATS - 1)) begin
        issue_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit_q <= 5'(OUT_DEPTH);
    end else begin
      out_credit_q <= out_credit_q
                      - (block_commit ? 5'(BLOCK_BEATS) : 5'd0)
                      + {4'd0, out_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline control
  // ---------------------------------------------------------------------------

  logic       beat_valid;
  logic [1:0] beat_index;
  logic       beat_last;
  logic       beat_first;

  assign beat_valid = block_commit || issue_busy_q;
  assign beat_index = block_commit ? 2'd0 : issue_beat_q;
  assign beat_last  = issue_busy_q && issue_last_q && (issue_beat_q == 2'(BLOCK_BEATS - 1));
  assign beat_first = block_commit && !issue_stripe_q && (issue_line_q == 11'd0) && (issue_column_q == 7'd0);

  // Parameter set steady through stripe 0
  // The disparity unit copies the set at the first beat of a frame and
  // trails this issue point by less than a line. The set holds from the
  // first block of a frame to the end of stripe 0, so the time at which
  // that unit copies it within stripe 0 does not matter.
  params_hold_in_stripe_0 : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !issue_stripe_q && ((issue_line_q != 11'd0) || (issue_column_q != 7'd0))
    |-> $stable({param_phase, param_conf_scale, param_lines})
  );

  // Valid, beat index, stripe end and frame start, stages 1 to 19
  logic [19:1] valid_q;
  logic [1:0]  index_q [1:11];
  logic [6:1]  last_q;
  logic [19:1] first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[18:1], beat_valid};
      last_q  <= {last_q[5:1], beat_last};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[18:1], beat_first};
  end

  always_ff @(posedge clk) begin
    index_q[1] <= beat_index;
    for (int s = 2; s <= 11; s++) begin
      index_q[s] <= index_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Positions
  // ---------------------------------------------------------------------------

  logic [8:0]  block_row;
  logic [15:0] block_ua;
  logic [15:0] block_ub;
  logic [5:0]  block_word_a;
  logic [5:0]  block_word_b;
  logic [2:0]  block_slot_even_a;
  logic [2:0]  block_slot_odd_a;
  logic [2:0]  block_slot_even_b;
  logic [2:0]  block_slot_odd_b;
  logic        block_parity_a;
  logic        block_parity_b;
  logic [3:0]  block_frac_a;
  logic [3:0]  block_frac_b;
  logic [15:0] block_weight;

  dibr_project_position u_position (
    .clk               (clk),
    .rst_n             (rst_n),
    .block_valid       (block_commit),
    .vector            (vector),
    .line              (issue_line_q),
    .column            (issue_column_q),
    .phase             (phase_copy_q),
    .conf_scale        (conf_scale_copy_q),
    .block_row_last    (block_row_last),
    .block_row         (block_row),
    .block_ua          (block_ua),
    .block_ub          (block_ub),
    .block_word_a      (block_word_a),
    .block_word_b      (block_word_b),
    .block_slot_even_a (block_slot_even_a),
    .block_slot_odd_a  (block_slot_odd_a),
    .block_slot_even_b (block_slot_even_b),
    .block_slot_odd_b  (block_slot_odd_b),
    .block_parity_a    (block_parity_a),
    .block_parity_b    (block_parity_b),
    .block_frac_a      (block_frac_a),
    .block_frac_b      (block_frac_b),
    .block_weight      (block_weight)
  );

  // ---------------------------------------------------------------------------
  // Window reads, stage 6
  // ---------------------------------------------------------------------------

  logic       read_en;
  logic       read_second;
  logic [5:0] read_word_a;
  logic [5:0] read_word_b;

  assign read_en     = valid_q[6] && (index_q[6] < 2'd2);
  assign read_second = index_q[6][0];
  assign read_word_a = (read_second && (block_word_a != 6'd63)) ? block_word_a + 6'd1 : block_word_a;
  assign read_word_b = (read_second && (block_word_b != 6'd63)) ? block_word_b + 6'd1 : block_word_b;

  logic [31:0] rd_data_a_even;
  logic [31:0] rd_data_a_odd;
  logic [31:0] rd_data_b_even;
  logic [31:0] rd_data_b_odd;

  dibr_sram_512x32 u_dw_a_even (
    .clk     (clk),
    .wr_en   (win_wr_en[0]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (read_en),
    .rd_addr ({block_slot_even_a, read_word_a}),
    .rd_data (rd_data_a_even)
  );

  dibr_sram_512x32 u_dw_a_odd (
    .clk     (clk),
    .wr_en   (win_wr_en[1]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (read_en),
    .rd_addr ({block_slot_odd_a, read_word_a}),
    .rd_data (rd_data_a_odd)
  );

  dibr_sram_512x32 u_dw_b_even (
    .clk     (clk),
    .wr_en   (win_wr_en[2]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (read_en),
    .rd_addr ({block_slot_even_b, read_word_b}),
    .rd_data (rd_data_b_even)
  );

  dibr_sram_512x32 u_dw_b_odd (
    .clk     (clk),
    .wr_en   (win_wr_en[3]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (read_en),
    .rd_addr ({block_slot_odd_b, read_word_b}),
    .rd_data (rd_data_b_odd)
  );

  // ---------------------------------------------------------------------------
  // Stripe drain and release rows
  // ---------------------------------------------------------------------------

  // The last beat of a stripe has issued its reads here, so the window may be
  // refilled with the next stripe.
  logic stripe_drained;

  assign stripe_drained = valid_q[6] && last_q[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q  <= 1'b0;
      read_row <= 9'd0;
      vec_row  <= 8'd0;
    end else begin
      if (stripe_drained) begin
        epoch_q  <= !epoch_q;
        read_row <= 9'd0;
        vec_row  <= 8'd0;
      end else begin
        if (valid_q[6] && (index_q[6] == 2'd0)) begin
          read_row <= block_row;
        end
        if (fetch) begin
          vec_row <= fetch_line_q[10:3];
        end
      end
    end
  end

  assign proj_epoch = epoch_q;

  // ---------------------------------------------------------------------------
  // Beat fields, stages 7 to 17
  // ---------------------------------------------------------------------------

  logic [15:0] s7_ua_q;
  logic [15:0] s7_ub_q;
  logic        s7_word_lsb_a_q;
  logic        s7_word_lsb_b_q;
  logic        parity_a_q [7:11];
  logic        parity_b_q [7:11];
  logic [3:0]  frac_a_q [7:14];
  logic [3:0]  frac_b_q [7:14];
  logic [15:0] weight_q [7:17];

  always_ff @(posedge clk) begin
    s7_ua_q         <= block_ua;
    s7_ub_q         <= block_ub;
    s7_word_lsb_a_q <= block_word_a[0];
    s7_word_lsb_b_q <= block_word_b[0];
    parity_a_q[7]   <= block_parity_a;
    parity_b_q[7]   <= block_parity_b;
    frac_a_q[7]     <= block_frac_a;
    frac_b_q[7]     <= block_frac_b;
    weight_q[7]     <= block_weight;
    for (int s = 8; s <= 11; s++) begin
      parity_a_q[s] <= parity_a_q[s-1];
      parity_b_q[s] <= parity_b_q[s-1];
    end
    for (int s = 8; s <= 14; s++) begin
      frac_a_q[s] <= frac_a_q[s-1];
      frac_b_q[s] <= frac_b_q[s-1];
    end
    for (int s = 8; s <= 17; s++) begin
      weight_q[s] <= weight_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Sample words, stages 9 and 10
  // ---------------------------------------------------------------------------

  // The first word of a block arrives with its first beat at stage 9 and the
  // second word one cycle later. Both are held for every beat of the block.
  logic [31:0] first_a_even_q;
  logic [31:0] first_a_odd_q;
  logic [31:0] first_b_even_q;
  logic [31:0] first_b_odd_q;
  logic [63:0] pair_a_even_q;
  logic [63:0] pair_a_odd_q;
  logic [63:0] pair_b_even_q;
  logic [63:0] pair_b_odd_q;

  always_ff @(posedge clk) begin
    if (valid_q[9] && (index_q[9] == 2'd0)) begin
      first_a_even_q <= rd_data_a_even;
      first_a_odd_q  <= rd_data_a_odd;
      first_b_even_q <= rd_data_b_even;
      first_b_odd_q  <= rd_data_b_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[9] && (index_q[9] == 2'd1)) begin
      pair_a_even_q <= {rd_data_a_even, first_a_even_q};
      pair_a_odd_q  <= {rd_data_a_odd, first_a_odd_q};
      pair_b_even_q <= {rd_data_b_even, first_b_even_q};
      pair_b_odd_q  <= {rd_data_b_odd, first_b_odd_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Rows j and j+1, stage 11
  // ---------------------------------------------------------------------------

  // Row j+1 carries weight 0 when the vertical fraction is 0 and may then be
  // outside the window or under a write, so it is forced to 0.
  logic [63:0] row0_a;
  logic [63:0] row1_a;
  logic [63:0] row0_b;
  logic [63:0] row1_b;

  assign row0_a = parity_a_q[11] ? pair_a_odd_q : pair_a_even_q;
  assign row1_a = (frac_a_q[11] == 4'd0) ? 64'd0 : (parity_a_q[11] ? pair_a_even_q : pair_a_odd_q);
  assign row0_b = parity_b_q[11] ? pair_b_odd_q : pair_b_even_q;
  assign row1_b = (frac_b_q[11] == 4'd0) ? 64'd0 : (parity_b_q[11] ? pair_b_even_q : pair_b_odd_q);

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [8*LANES-1:0] lane_depth;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dibr_project_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk        (clk),
      .beat       (index_q[7]),
      .ua         (s7_ua_q),
      .ub         (s7_ub_q),
      .word_lsb_a (s7_word_lsb_a_q),
      .word_lsb_b (s7_word_lsb_b_q),
      .row0_a     (row0_a),
      .row1_a     (row1_a),
      .row0_b     (row0_b),
      .row1_b     (row1_b),
      .frac_a     (frac_a_q[14]),
      .frac_b     (frac_b_q[14]),
      .weight     (weight_q[17]),
      .depth      (lane_depth[8*l +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  dibr_project_fifo #(
    .WIDTH (8 * LANES + 1),
    .DEPTH (OUT_DEPTH)
  ) u_out_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (valid_q[19]),
    .push_data   ({first_q[19], lane_depth}),
    .pop         (out_pop),
    .not_empty   (dep_valid),
    .head_data   ({dep_first, dep_depth})
  );

  assign out_pop = dep_valid && dep_ready;

endmodule
