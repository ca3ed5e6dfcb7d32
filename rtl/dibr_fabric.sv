// =============================================================================
// dibr_fabric.sv
// North streams, window and vector writers, row tracking
// =============================================================================

// The writers work on whole rows, so the lane count is unused here.
/* verilator lint_off UNUSEDPARAM */
module dibr_fabric #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,
  input  logic        test_enable,

  // North ports
  input  logic [63:0] fab_depth_data,
  input  logic        fab_depth_sof,
  input  logic        fab_depth_valid,
  input  logic [1:0]  fab_depth_frame,
  output logic        fab_depth_ready,
  input  logic [31:0] fab_vec_data,
  input  logic        fab_vec_sof,
  input  logic        fab_vec_valid,
  input  logic [1:0]  fab_vec_frame,
  output logic        fab_vec_ready,

  input  logic        clear_busy,
  input  logic [10:3] param_lines,

  // Frame alignment
  input  logic        frame_go,
  input  logic        depth_drop,
  input  logic        vec_drop,
  output logic        depth_hold,
  output logic [1:0]  depth_hold_frame,
  output logic        vec_hold,
  output logic [1:0]  vec_hold_frame,
  output logic        depth_error,
  output logic        vec_error,

  // Window and vector writes
  output logic [3:0]  win_wr_en,
  output logic [8:0]  win_wr_addr,
  output logic [31:0] win_wr_data,
  output logic        vec_wr_en,
  output logic [7:0]  vec_wr_addr,
  output logic [31:0] vec_wr_data,

  // Row tracking
  input  logic        proj_epoch,
  input  logic [8:0]  read_row,
  input  logic [7:0]  vec_row,
  output logic        fab_epoch,
  output logic [9:0]  rows_ready,
  output logic [8:0]  vec_rows_ready
);
/* verilator lint_on UNUSEDPARAM */

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  logic        depth_beat_valid;
  logic [63:0] depth_beat;
  logic        depth_consume;
  logic        depth_frame_end;
  logic        vec_beat_valid;
  logic [31:0] vec_beat;
  logic        vec_consume;
  logic        vec_frame_end;

  dibr_fabric_stream #(
    .WIDTH (64)
  ) u_depth_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .keep_rst_n (keep_rst_n),
    .port_data  (fab_depth_data),
    .port_sof   (fab_depth_sof),
    .port_valid (fab_depth_valid),
    .port_frame (fab_depth_frame),
    .port_ready (fab_depth_ready),
    .clear_busy (clear_busy),
    .hold       (depth_hold),
    .hold_frame (depth_hold_frame),
    .start      (frame_go),
    .drop       (depth_drop),
    .error      (depth_error),
    .beat_valid (depth_beat_valid),
    .beat_data  (depth_beat),
    .consume    (depth_consume),
    .frame_end  (depth_frame_end)
  );

  dibr_fabric_stream #(
    .WIDTH (32)
  ) u_vec_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .keep_rst_n (keep_rst_n),
    .port_data  (fab_vec_data),
    .port_sof   (fab_vec_sof),
    .port_valid (fab_vec_valid),
    .port_frame (fab_vec_frame),
    .port_ready (fab_vec_ready),
    .clear_busy (clear_busy),
    .hold       (vec_hold),
    .hold_frame (vec_hold_frame),
    .start      (frame_go),
    .drop       (vec_drop),
    .error      (vec_error),
    .beat_valid (vec_beat_valid),
    .beat_data  (vec_beat),
    .consume    (vec_consume),
    .frame_end  (vec_frame_end)
  );

  // ---------------------------------------------------------------------------
  // Parameter copy
  // ---------------------------------------------------------------------------

  // The captured set changes at the end of the frame_go cycle, so the copy
  // loads one cycle later.
  logic       start_seen_q;
  logic       param_clk;
  logic [7:0] lines_copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b0;
    end else begin
      start_seen_q <= frame_go;
    end
  end

  dibr_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (start_seen_q),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_copy_q <= 8'd135;
    end else if (param_lines[10:4] == 7'd0) begin
      lines_copy_q <= 8'd2;
    end else begin
      lines_copy_q <= param_lines[10:3];
    end
  end

  logic [7:0] block_row_last;

  assign block_row_last = lines_copy_q - 8'd1;

  // ---------------------------------------------------------------------------
  // Window epoch
  // ---------------------------------------------------------------------------

  // The projection toggles its epoch when a stripe has drained. The counts
  // restart then, and the writers may fill the next stripe.
  logic epoch_q;
  logic epoch_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else begin
      epoch_q <= proj_epoch;
    end
  end

  assign epoch_match = (epoch_q == proj_epoch);
  assign fab_epoch   = epoch_q;

  // ---------------------------------------------------------------------------
  // Depth window writer
  // ---------------------------------------------------------------------------

  logic       depth_stripe_q;
  logic [8:0] depth_row_q;
  logic       depth_map_q;
  logic [4:0] depth_beat_q;
  logic       depth_half_q;
  logic       depth_write;
  logic       depth_row_last;
  logic       depth_row_done;

  // Row r reuses the slot of row r-16, which no line from read_row on needs
  // once r <= read_row + 9.
  assign depth_write = depth_beat_valid
                       && (depth_stripe_q == epoch_q)
                       && epoch_match
                       && ({1'b0, depth_row_q} <= ({1'b0, read_row} + 10'd9));

  assign depth_consume   = depth_write && depth_half_q;
  assign depth_row_done  = depth_consume && depth_map_q && (depth_beat_q == 5'd31);
  assign depth_row_last  = (depth_row_q == {block_row_last, 1'b1});
  assign depth_frame_end = depth_row_done && depth_row_last && depth_stripe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_stripe_q <= 1'b0;
      depth_row_q    <= 9'd0;
      depth_map_q    <= 1'b0;
      depth_beat_q   <= 5'd0;
      depth_half_q   <= 1'b0;
    end else if (depth_write) begin
      depth_half_q <= !depth_half_q;
      if (depth_half_q) begin
        depth_beat_q <= depth_beat_q + 5'd1;
        if (depth_beat_q == 5'd31) begin
          depth_map_q <= !depth_map_q;
          if (depth_map_q) begin
            if (depth_row_last) begin
              depth_row_q    <= 9'd0;
              depth_stripe_q <= !depth_stripe_q;
            end else begin
              depth_row_q <= depth_row_q + 9'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ready <= 10'd0;
    end else if (!epoch_match) begin
      rows_ready <= 10'd0;
    end else if (depth_row_done) begin
      rows_ready <= rows_ready + 10'd1;
    end
  end

  always_comb begin
    win_wr_en = 4'b0000;
    win_wr_en[{depth_map_q, depth_row_q[0]}] = depth_write;
  end

  assign win_wr_addr = {depth_row_q[3:1], depth_beat_q, depth_half_q};
  assign win_wr_data = depth_half_q ? depth_beat[63:32] : depth_beat[31:0];

  // ---------------------------------------------------------------------------
  // Vector writer
  // ---------------------------------------------------------------------------

  logic       vec_stripe_q;
  logic [7:0] vec_block_row_q;
  logic [6:0] vec_column_q;
  logic       vec_row_last;
  logic       vec_row_done;

  // Block row b reuses the slot of row b-2, which is free once the vector
  // reads have reached row b-1.
  assign vec_wr_en = vec_beat_valid
                     && (vec_stripe_q == epoch_q)
                     && epoch_match
                     && ({1'b0, vec_block_row_q} <= ({1'b0, vec_row} + 9'd1));

  assign vec_consume   = vec_wr_en;
  assign vec_row_done  = vec_wr_en && (vec_column_q == 7'd127);
  assign vec_row_last  = (vec_block_row_q == block_row_last);
  assign vec_frame_end = vec_row_done && vec_row_last && vec_stripe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_stripe_q    <= 1'b0;
      vec_block_row_q <= 8'd0;
      vec_column_q    <= 7'd0;
    end else if (vec_wr_en) begin
      vec_column_q <= vec_column_q + 7'd1;
      if (vec_column_q == 7'd127) begin
        if (vec_row_last) begin
          vec_block_row_q <= 8'd0;
          vec_stripe_q    <= !vec_stripe_q;
        end else begin
          vec_block_row_q <= vec_block_row_q + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_rows_ready <= 9'd0;
    end else if (!epoch_match) begin
      vec_rows_ready <= 9'd0;
    end else if (vec_row_done) begin
      vec_rows_ready <= vec_rows_ready + 9'd1;
    end
  end

  assign vec_wr_addr = {vec_block_row_q[0], vec_column_q};
  assign vec_wr_data = vec_beat;

  // ---------------------------------------------------------------------------
  // Epoch checks
  // ---------------------------------------------------------------------------

  // The projection turns its epoch only after the last row of a stripe was
  // written, so both writers are already on the next stripe while the epochs
  // differ, and their stripe match alone keeps them from writing then.
  depth_writer_ahead_of_epoch : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !epoch_match |-> depth_stripe_q != epoch_q
  );

  vec_writer_ahead_of_epoch : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !epoch_match |-> vec_stripe_q != epoch_q
  );

endmodule
