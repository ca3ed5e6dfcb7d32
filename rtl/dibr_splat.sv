// =============================================================================
// dibr_splat.sv
// Splat engine with the z-buffer sets
// =============================================================================

module dibr_splat #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                spl_valid,
  output logic                spl_ready,
  input  logic [LANES-1:0]    spl_lane_valid,
  input  logic [10*LANES-1:0] spl_column,
  input  logic [8*LANES-1:0]  spl_depth,
  input  logic [24*LANES-1:0] spl_color,
  input  logic                spl_sof,
  input  logic                spl_eol,
  input  logic [1:0]          spl_frame,

  output logic                rdo_line_valid,
  output logic                rdo_line_sof,
  output logic [1:0]          rdo_line_frame,
  input  logic                rdo_line_done,
  input  logic                rdo_rd_en,
  input  logic [7:0]          rdo_rd_word,
  output logic [127:0]        rdo_rd_data,
  output logic                rdo_rd_data_valid,
  input  logic                rdo_clr_en,
  input  logic [7:0]          rdo_clr_word,

  output logic                clear_busy
);

  localparam int BANKS = 4;

  // ===========================================================================
  // Initial clear
  // ===========================================================================

  logic [7:0] clear_word_q;
  logic       clear_busy_next;

  assign clear_busy_next = clear_busy && (clear_word_q != 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy   <= 1'b1;
      clear_word_q <= 8'd0;
    end else begin
      clear_busy   <= clear_busy_next;
      clear_word_q <= clear_word_q + {7'd0, clear_busy};
    end
  end

  // ===========================================================================
  // Fold of equal columns
  // ===========================================================================

  // Every lane folds into the first lane of the beat on its column, which
  // keeps the nearest of them, or the earliest on a tie, exactly as the
  // sequential loop would leave the word. Lanes in between are on other words.
  // Each pick is a one-hot vote over parallel depth compares, so the fold adds
  // one compare and a mux ahead of the beat buffer rather than a chain of them.
  // Lane 0 may also continue the column that ended the previous beat. It then
  // joins the last queue entry of its bank, and replaces it only if it is
  // nearer than every pixel of that run.
  logic [LANES-1:0]    same_column [LANES];
  logic [LANES-1:0]    deeper      [LANES];
  logic [LANES-1:0]    group       [LANES];
  logic [LANES-1:0]    pick        [LANES];
  logic [LANES-1:0]    last_pick;
  logic [LANES-1:0]    folded;
  logic [LANES-1:0]    fold_valid;
  logic [8*LANES-1:0]  fold_depth;
  logic [24*LANES-1:0] fold_color;
  logic [7:0]          last_depth;
  logic                last_blocked;
  logic                fold_join;
  logic                fold_win;
  logic                run_valid_next;
  logic [7:0]          run_depth_next;

  logic                run_valid_q;
  logic [9:0]          run_column_q;
  logic [7:0]          run_depth_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        same_column[l][m] = (l != m) && spl_lane_valid[l] && spl_lane_valid[m]
                            && (spl_column[10*l +: 10] == spl_column[10*m +: 10]);
        deeper[l][m]      = spl_depth[8*l +: 8] > spl_depth[8*m +: 8];
      end
    end

    // Group of each lane from itself on
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        group[l][m] = (m == l) || ((m > l) && same_column[l][m]);
      end
      folded[l]     = 1'b0;
      for (int m = 0; m < l; m++) begin
        folded[l] = folded[l] || same_column[l][m];
      end
      fold_valid[l] = spl_lane_valid[l] && !folded[l];
    end

    // Nearest pixel of each group, the earlier one on a tie
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        pick[l][m] = group[l][m];
        for (int n = 0; n < LANES; n++) begin
          if (n < m && group[l][n] && !deeper[m][n]) begin
            pick[l][m] = 1'b0;
          end
          if (n > m && group[l][n] && deeper[n][m]) begin
            pick[l][m] = 1'b0;
          end
        end
      end
      fold_depth[8*l +: 8]   = '0;
      fold_color[24*l +: 24] = '0;
      for (int m = 0; m < LANES; m++) begin
        fold_depth[8*l +: 8]   = fold_depth[8*l +: 8] | ({8{pick[l][m]}} & spl_depth[8*m +: 8]);
        fold_color[24*l +: 24] = fold_color[24*l +: 24] | ({24{pick[l][m]}} & spl_color[24*m +: 24]);
      end
    end

    fold_join = run_valid_q && spl_lane_valid[0] && (spl_column[9:0] == run_column_q);
    fold_win  = fold_depth[7:0] > run_depth_q;

    // Run left by the last lane's column
    for (int m = 0; m < LANES; m++) begin
      last_pick[m] = (m == LANES - 1) || same_column[LANES-1][m];
      for (int n = 0; n < LANES; n++) begin
        if (n != m && ((n == LANES - 1) || same_column[LANES-1][n])
            && (n < m ? !deeper[m][n] : deeper[n][m])) begin
          last_pick[m] = 1'b0;
        end
      end
    end
    last_depth = '0;
    for (int m = 0; m < LANES; m++) begin
      last_depth = last_depth | ({8{last_pick[m]}} & spl_depth[8*m +: 8]);
    end

    // A request of another word in the bank behind the run's entry would
    // become the last queue entry, so the run closes there.
    last_blocked = 1'b0;
    for (int m = 1; m < LANES - 1; m++) begin
      for (int n = 0; n < m; n++) begin
        if (same_column[LANES-1][n] && fold_valid[m] && !same_column[LANES-1][m]
            && (spl_column[10*m +: 2] == spl_column[10*(LANES-1) +: 2])) begin
          last_blocked = 1'b1;
        end
      end
    end

    run_valid_next = spl_lane_valid[LANES-1] && !spl_eol && !last_blocked;
    if (fold_join && (LANES == 1 || same_column[LANES-1][0]) && !fold_win) begin
      run_depth_next = run_depth_q;
    end else begin
      run_depth_next = last_depth;
    end
  end

  // ===========================================================================
  // Beat buffer
  // ===========================================================================

  // spl_ready comes from a flop, so a beat may arrive one cycle after the
  // buffer filled. Two entries hold it, with slot 0 as the head.
  logic [LANES-1:0]    beat_lanes_q  [2];
  logic [10*LANES-1:0] beat_column_q [2];
  logic [8*LANES-1:0]  beat_depth_q  [2];
  logic [24*LANES-1:0] beat_color_q  [2];
  logic                beat_sof_q    [2];
  logic                beat_eol_q    [2];
  logic [1:0]          beat_frame_q  [2];
  logic                beat_join_q   [2];
  logic                beat_win_q    [2];
  logic [1:0]          beat_count_q;

  logic                push;
  logic                head_valid;
  logic                dispatch_enable;
  logic [LANES-1:0]    accepted;
  logic [LANES-1:0]    pending_next;
  logic                retire;
  logic [1:0]          beat_count_next;
  logic                load_head_from_next;
  logic                load_head_from_input;
  logic                load_next_from_input;
  logic                closing_q;

  assign push            = spl_valid && spl_ready;
  assign head_valid      = beat_count_q != 2'd0;
  assign dispatch_enable = head_valid && !closing_q && !clear_busy;
  assign pending_next    = beat_lanes_q[0] & ~accepted;
  assign retire          = dispatch_enable && (pending_next == '0);
  assign beat_count_next = beat_count_q + {1'b0, push} - {1'b0, retire};

  assign load_head_from_next  = retire && (beat_count_q == 2'd2);
  assign load_head_from_input = push && ((beat_count_q == 2'd0) || (retire && (beat_count_q == 2'd1)));
  assign load_next_from_input = push && !load_head_from_input;

  always_ff @(posedge clk) begin
    if (load_head_from_next) begin
      beat_lanes_q[0]  <= beat_lanes_q[1];
      beat_column_q[0] <= beat_column_q[1];
      beat_depth_q[0]  <= beat_depth_q[1];
      beat_color_q[0]  <= beat_color_q[1];
      beat_sof_q[0]    <= beat_sof_q[1];
      beat_eol_q[0]    <= beat_eol_q[1];
      beat_frame_q[0]  <= beat_frame_q[1];
      beat_join_q[0]   <= beat_join_q[1];
      beat_win_q[0]    <= beat_win_q[1];
    end else if (load_head_from_input) begin
      beat_lanes_q[0]  <= fold_valid;
      beat_column_q[0] <= spl_column;
      beat_depth_q[0]  <= fold_depth;
      beat_color_q[0]  <= fold_color;
      beat_sof_q[0]    <= spl_sof;
      beat_eol_q[0]    <= spl_eol;
      beat_frame_q[0]  <= spl_frame;
      beat_join_q[0]   <= fold_join;
      beat_win_q[0]    <= fold_win;
    end else if (dispatch_enable) begin
      beat_lanes_q[0]  <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next_from_input) begin
      beat_lanes_q[1]  <= fold_valid;
      beat_column_q[1] <= spl_column;
      beat_depth_q[1]  <= fold_depth;
      beat_color_q[1]  <= fold_color;
      beat_sof_q[1]    <= spl_sof;
      beat_eol_q[1]    <= spl_eol;
      beat_frame_q[1]  <= spl_frame;
      beat_join_q[1]   <= fold_join;
      beat_win_q[1]    <= fold_win;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q <= 2'd0;
      spl_ready    <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      spl_ready    <= !clear_busy_next && (beat_count_next != 2'd2);
    end
  end

  // The run ends at a line end, because the next line has its own z-buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid_q <= 1'b0;
    end else if (push) begin
      run_valid_q <= run_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      run_column_q <= spl_column[10*(LANES-1) +: 10];
      run_depth_q  <= run_depth_next;
    end
  end

  // ===========================================================================
  // Dispatch to the bank queues
  // ===========================================================================

  logic [LANES-1:0]    lane_request [BANKS];
  logic [LANES-1:0]    lane_accept  [BANKS];
  logic [8*LANES-1:0]  lane_word;
  logic [BANKS-1:0]    bank_idle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[8*l +: 8] = beat_column_q[0][10*l+2 +: 8];
    end
    for (int k = 0; k < BANKS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_request[k][l] = dispatch_enable && beat_lanes_q[0][l] && (beat_column_q[0][10*l +: 2] == 2'(k));
      end
    end
    accepted = '0;
    for (int k = 0; k < BANKS; k++) begin
      accepted = accepted | lane_accept[k];
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic        bank_rd_en   [BANKS];
  logic [7:0]  bank_rd_addr [BANKS];
  logic [7:0]  bank_rd_depth [BANKS];
  logic        bank_wr_en   [BANKS];
  logic [7:0]  bank_wr_addr [BANKS];
  logic [31:0] bank_wr_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    dibr_splat_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_request (lane_request[k]),
      .lane_word    (lane_word),
      .lane_depth   (beat_depth_q[0]),
      .lane_color   (beat_color_q[0]),
      .lane_join    (beat_join_q[0]),
      .lane_win     (beat_win_q[0]),
      .lane_accept  (lane_accept[k]),
      .idle         (bank_idle[k]),
      .rd_en        (bank_rd_en[k]),
      .rd_addr      (bank_rd_addr[k]),
      .rd_depth     (bank_rd_depth[k]),
      .wr_en        (bank_wr_en[k]),
      .wr_addr      (bank_wr_addr[k]),
      .wr_data      (bank_wr_data[k])
    );
  end

  // ===========================================================================
  // Line swap
  // ===========================================================================

  // The sets swap once the closed line has drained from every compare stage
  // and the readout set is done. The last write is then latched before the
  // first readout read can be.
  logic       splat_set_q;
  logic       line_sof_q;
  logic [1:0] line_frame_q;
  logic       swap;

  assign swap = closing_q && (bank_idle == '1) && !rdo_line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_q      <= 1'b0;
      line_sof_q     <= 1'b0;
      splat_set_q    <= 1'b0;
      rdo_line_valid <= 1'b0;
      rdo_line_sof   <= 1'b0;
      rdo_line_frame <= 2'd0;
    end else begin
      if (swap) begin
        closing_q <= 1'b0;
      end else if (retire && beat_eol_q[0]) begin
        closing_q <= 1'b1;
      end

      if (swap) begin
        line_sof_q <= 1'b0;
      end else if (retire && beat_sof_q[0]) begin
        line_sof_q <= 1'b1;
      end

      splat_set_q <= splat_set_q ^ swap;

      if (swap) begin
        rdo_line_valid <= 1'b1;
      end else if (rdo_line_done) begin
        rdo_line_valid <= 1'b0;
      end

      if (swap) begin
        rdo_line_sof   <= line_sof_q;
        rdo_line_frame <= line_frame_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire && beat_eol_q[0]) begin
      line_frame_q <= beat_frame_q[0];
    end
  end

  // ===========================================================================
  // Z-buffer port select
  // ===========================================================================

  logic        zb_wr_en   [2][BANKS];
  logic [7:0]  zb_wr_addr [2][BANKS];
  logic [31:0] zb_wr_data [2][BANKS];
  logic        zb_rd_en   [2][BANKS];
  logic [7:0]  zb_rd_addr [2][BANKS];
  logic [31:0] zb_rd_data [2][BANKS];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (clear_busy) begin
          zb_wr_en[s][k]   = 1'b1;
          zb_wr_addr[s][k] = clear_word_q;
          zb_wr_data[s][k] = 32'd0;
          zb_rd_en[s][k]   = 1'b0;
          zb_rd_addr[s][k] = rdo_rd_word;
        end else if (splat_set_q == 1'(s)) begin
          zb_wr_en[s][k]   = bank_wr_en[k];
          zb_wr_addr[s][k] = bank_wr_addr[k];
          zb_wr_data[s][k] = bank_wr_data[k];
          zb_rd_en[s][k]   = bank_rd_en[k];
          zb_rd_addr[s][k] = bank_rd_addr[k];
        end else begin
          zb_wr_en[s][k]   = rdo_clr_en;
          zb_wr_addr[s][k] = rdo_clr_word;
          zb_wr_data[s][k] = 32'd0;
          zb_rd_en[s][k]   = rdo_rd_en;
          zb_rd_addr[s][k] = rdo_rd_word;
        end
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      bank_rd_depth[k] = splat_set_q ? zb_rd_data[1][k][31:24] : zb_rd_data[0][k][31:24];
    end
  end

  // ===========================================================================
  // Readout data
  // ===========================================================================

  // The set of each read travels with it, because the sets may swap before
  // the data of the last read arrives.
  logic [3:1] readout_valid_q;
  logic [3:1] readout_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid_q <= 3'd0;
    end else begin
      readout_valid_q <= {readout_valid_q[2:1], rdo_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    readout_set_q <= {readout_set_q[2:1], !splat_set_q};
  end

  assign rdo_rd_data_valid = readout_valid_q[3];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      rdo_rd_data[32*k +: 32] = readout_set_q[3] ? zb_rd_data[1][k] : zb_rd_data[0][k];
    end
  end

  // ===========================================================================
  // Z-buffer macros
  // ===========================================================================

  dibr_sram_256x32 u_zb_s0_b0 (
    .clk     (clk),
    .wr_en   (zb_wr_en[0][0]),
    .wr_addr (zb_wr_addr[0][0]),
    .wr_data (zb_wr_data[0][0]),
    .rd_en   (zb_rd_en[0][0]),
    .rd_addr (zb_rd_addr[0][0]),
    .rd_data (zb_rd_data[0][0])
  );

  dibr_sram_256x32 u_zb_s0_b1 (
    .clk     (clk),
    .wr_en   (zb_wr_en[0][1]),
    .wr_addr (zb_wr_addr[0][1]),
    .wr_data (zb_wr_data[0][1]),
    .rd_en   (zb_rd_en[0][1]),
    .rd_addr (zb_rd_addr[0][1]),
    .rd_data (zb_rd_data[0][1])
  );

  dibr_sram_256x32 u_zb_s0_b2 (
    .clk     (clk),
    .wr_en   (zb_wr_en[0][2]),
    .wr_addr (zb_wr_addr[0][2]),
    .wr_data (zb_wr_data[0][2]),
    .rd_en   (zb_rd_en[0][2]),
    .rd_addr (zb_rd_addr[0][2]),
    .rd_data (zb_rd_data[0][2])
  );

  dibr_sram_256x32 u_zb_s0_b3 (
    .clk     (clk),
    .wr_en   (zb_wr_en[0][3]),
    .wr_addr (zb_wr_addr[0][3]),
    .wr_data (zb_wr_data[0][3]),
    .rd_en   (zb_rd_en[0][3]),
    .rd_addr (zb_rd_addr[0][3]),
    .rd_data (zb_rd_data[0][3])
  );

  dibr_sram_256x32 u_zb_s1_b0 (
    .clk     (clk),
    .wr_en   (zb_wr_en[1][0]),
    .wr_addr (zb_wr_addr[1][0]),
    .wr_data (zb_wr_data[1][0]),
    .rd_en   (zb_rd_en[1][0]),
    .rd_addr (zb_rd_addr[1][0]),
    .rd_data (zb_rd_data[1][0])
  );

  dibr_sram_256x32 u_zb_s1_b1 (
    .clk     (clk),
    .wr_en   (zb_wr_en[1][1]),
    .wr_addr (zb_wr_addr[1][1]),
    .wr_data (zb_wr_data[1][1]),
    .rd_en   (zb_rd_en[1][1]),
    .rd_addr (zb_rd_addr[1][1]),
    .rd_data (zb_rd_data[1][1])
  );

  dibr_sram_256x32 u_zb_s1_b2 (
    .clk     (clk),
    .wr_en   (zb_wr_en[1][2]),
    .wr_addr (zb_wr_addr[1][2]),
    .wr_data (zb_wr_data[1][2]),
    .rd_en   (zb_rd_en[1][2]),
    .rd_addr (zb_rd_addr[1][2]),
    .rd_data (zb_rd_data[1][2])
  );

  dibr_sram_256x32 u_zb_s1_b3 (
    .clk     (clk),
    .wr_en   (zb_wr_en[1][3]),
    .wr_addr (zb_wr_addr[1][3]),
    .wr_data (zb_wr_data[1][3]),
    .rd_en   (zb_rd_en[1][3]),
    .rd_addr (zb_rd_addr[1][3]),
    .rd_data (zb_rd_data[1][3])
  );

endmodule
