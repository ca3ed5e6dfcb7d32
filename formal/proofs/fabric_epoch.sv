// =============================================================================
// fabric_epoch.sv
// Window writers against the projection epoch
// =============================================================================

// Assertions of dibr_fabric, restated
module fabric_epoch_check (
  input logic clk,
  input logic rst_n,
  input logic epoch_match,
  input logic epoch_q,
  input logic depth_stripe_q,
  input logic vec_stripe_q
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      depth_writer_ahead_of_epoch : assert (epoch_match || (depth_stripe_q != epoch_q));
      vec_writer_ahead_of_epoch   : assert (epoch_match || (vec_stripe_q != epoch_q));
    end
  end

endmodule

bind dibr_fabric fabric_epoch_check u_epoch_check (.*);

bind dibr clear_contract #(.PROVE (1'b0)) u_clear_contract (
  .clk        (core_clk),
  .rst_n      (core_rst_n_sync),
  .clear_busy (clear_busy)
);

// -----------------------------------------------------------------------------
// Strengthening invariants
// -----------------------------------------------------------------------------

// Facts about the writers, the projection's fetch and issue points, and the
// parameter copies, which together make the assertions inductive. Each is
// proved with them.
module window_progress_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear_busy,
  input logic        frame_go,
  input logic [10:0] param_lines,

  // Fabric
  input logic        depth_hold,
  input logic        depth_run,
  input logic        vec_hold,
  input logic        vec_run,
  input logic        depth_ready,
  input logic        depth_ready_seen,
  input logic        vec_ready,
  input logic        vec_ready_seen,
  input logic        start_seen,
  input logic [7:0]  fabric_lines,
  input logic        fabric_epoch,
  input logic        depth_stripe,
  input logic [8:0]  depth_row,
  input logic        depth_map,
  input logic [4:0]  depth_beat,
  input logic        depth_half,
  input logic [9:0]  rows_ready,
  input logic        vec_stripe,
  input logic [7:0]  vec_block_row,
  input logic [6:0]  vec_column,
  input logic [8:0]  vec_rows_ready,

  // Projection
  input logic [7:0]  project_lines,
  input logic        project_epoch,
  input logic        fetch_stripe,
  input logic [10:0] fetch_line,
  input logic [6:0]  fetch_column,
  input logic [2:0]  fetch_credit,
  input logic [2:0]  fetch_pending,
  input logic [3:0]  vector_count,
  input logic        issue_stripe,
  input logic [10:0] issue_line,
  input logic [6:0]  issue_column,
  input logic        issue_busy,
  input logic [1:0]  issue_beat,
  input logic        issue_last,
  input logic [6:1]  valid_early,
  input logic [6:1]  last_early
);

  logic [7:0]  captured_lines;
  logic [19:0] stripe_blocks;
  logic [19:0] fetch_position;
  logic [19:0] issue_position;
  logic [2:0]  lasts_in_flight;
  logic        last_pending;
  logic [2:0]  pending_count;
  logic [4:0]  outstanding;
  logic        epoch_match;

  assign captured_lines  = (param_lines[10:4] == 7'd0) ? 8'd2 : param_lines[10:3];
  assign stripe_blocks   = {5'd0, project_lines, 7'd0} << 3;
  assign fetch_position  = (fetch_stripe != project_epoch) ? stripe_blocks
                                                           : {2'd0, fetch_line, fetch_column};
  assign issue_position  = (issue_stripe != project_epoch) ? stripe_blocks
                                                           : {2'd0, issue_line, issue_column};
  assign pending_count   = 3'(fetch_pending[0]) + 3'(fetch_pending[1]) + 3'(fetch_pending[2]);
  assign outstanding     = 5'(pending_count) + 5'(vector_count);
  assign epoch_match     = (fabric_epoch == project_epoch);

  always_comb begin
    lasts_in_flight = 3'(issue_busy && issue_last);
    for (int s = 1; s <= 6; s++) begin
      lasts_in_flight = lasts_in_flight + 3'(valid_early[s] && last_early[s]);
    end
  end

  assign last_pending = (lasts_in_flight != 3'd0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Stream states and the writers at a frame start
      assert (!(depth_hold && depth_run) && !(vec_hold && vec_run));
      assert (depth_run || ({depth_stripe, depth_row, depth_map, depth_beat, depth_half} == '0));
      assert (vec_run || ({vec_stripe, vec_block_row, vec_column} == '0));
      assert (!frame_go || (depth_hold && vec_hold));
      assert (!start_seen || ({depth_stripe, depth_row, depth_map, depth_beat, vec_stripe, vec_block_row, vec_column} == '0));
      assert (!clear_busy || (!depth_run && !vec_run
                              && !depth_ready && !depth_ready_seen && !vec_ready && !vec_ready_seen));

      // Parameter copies
      assert ((fabric_lines >= 8'd2) && (project_lines >= 8'd2));
      assert (!vec_run || start_seen || (fabric_lines == captured_lines));
      assert ((fabric_lines == project_lines)
              || ((project_epoch == 1'b0) && (fetch_position == '0) && (issue_position == '0)
                  && !fetch_stripe && !issue_stripe)
              || ((project_epoch == 1'b1) && !depth_stripe && !vec_stripe));

      // Writers blocked on the next stripe wait at its start
      assert ((depth_stripe == fabric_epoch) || ({depth_row, depth_map, depth_beat, depth_half} == '0));
      assert ((vec_stripe == fabric_epoch) || ({vec_block_row, vec_column} == '0));

      // Row counts of the current stripe
      if (epoch_match) begin
        assert ((depth_stripe != project_epoch)
                || ((rows_ready == {1'b0, depth_row}) && ({1'b0, depth_row} < {1'b0, fabric_lines, 1'b0})));
        assert ((depth_stripe == project_epoch) || (rows_ready >= 10'd4));
        assert ((vec_stripe != project_epoch)
                || ((vec_rows_ready == {1'b0, vec_block_row}) && (vec_block_row < fabric_lines)));
        assert ((vec_stripe == project_epoch) || (vec_rows_ready >= 9'd2));
        assert ((issue_position == '0) || (rows_ready >= 10'd4));
        assert ((fetch_position == '0) || (vec_rows_ready != 9'd0));
      end else begin
        assert ((issue_stripe == project_epoch) && (fetch_stripe == project_epoch));
        assert ((issue_position == '0) && (fetch_position == '0) && (outstanding == 5'd0));
      end

      // Fetch and issue points
      assert ((fetch_stripe == project_epoch) || ((fetch_line == 11'd0) && (fetch_column == 7'd0)));
      assert ((issue_stripe == project_epoch) || ((issue_line == 11'd0) && (issue_column == 7'd0)));
      assert (fetch_line[10:3] < project_lines);
      assert (issue_line[10:3] < project_lines);
      assert ((fetch_credit <= 3'd5) && (vector_count <= 4'd5));
      assert (5'(fetch_credit) + outstanding == 5'd5);
      assert (fetch_position - issue_position == 20'(outstanding));
      assert ((issue_stripe == project_epoch) || (fetch_stripe != project_epoch));

      // The last block of a stripe until it drains
      assert (lasts_in_flight <= 3'd1);
      assert ((last_early & ~valid_early) == '0);
      assert (!issue_busy || (issue_beat == 2'd1));
      assert (!issue_busy || (issue_position != '0));
      assert ((issue_stripe != project_epoch) == last_pending);

      // Writers are past a stripe once its last block or vector is taken
      assert ((fetch_stripe == project_epoch) || (vec_stripe != project_epoch));
      assert ((issue_stripe == project_epoch) || (depth_stripe != project_epoch));
    end
  end

endmodule

bind dibr window_progress_check u_window_progress_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n_sync),
  .clear_busy       (clear_busy),
  .frame_go         (frame_go),
  .param_lines      (param_lines),
  .depth_hold       (u_fabric.u_depth_stream.hold_q),
  .depth_run        (u_fabric.u_depth_stream.run_q),
  .vec_hold         (u_fabric.u_vec_stream.hold_q),
  .vec_run          (u_fabric.u_vec_stream.run_q),
  .depth_ready      (u_fabric.u_depth_stream.ready_q),
  .depth_ready_seen (u_fabric.u_depth_stream.ready_seen_q),
  .vec_ready        (u_fabric.u_vec_stream.ready_q),
  .vec_ready_seen   (u_fabric.u_vec_stream.ready_seen_q),
  .start_seen       (u_fabric.start_seen_q),
  .fabric_lines     (u_fabric.lines_copy_q),
  .fabric_epoch     (u_fabric.epoch_q),
  .depth_stripe     (u_fabric.depth_stripe_q),
  .depth_row        (u_fabric.depth_row_q),
  .depth_map        (u_fabric.depth_map_q),
  .depth_beat       (u_fabric.depth_beat_q),
  .depth_half       (u_fabric.depth_half_q),
  .rows_ready       (u_fabric.rows_ready),
  .vec_stripe       (u_fabric.vec_stripe_q),
  .vec_block_row    (u_fabric.vec_block_row_q),
  .vec_column       (u_fabric.vec_column_q),
  .vec_rows_ready   (u_fabric.vec_rows_ready),
  .project_lines    (u_project.lines_copy_q),
  .project_epoch    (u_project.epoch_q),
  .fetch_stripe     (u_project.fetch_stripe_q),
  .fetch_line       (u_project.fetch_line_q),
  .fetch_column     (u_project.fetch_column_q),
  .fetch_credit     (u_project.fetch_credit_q),
  .fetch_pending    (u_project.fetch_pending_q),
  .vector_count     (u_project.u_vec_buffer.count_q),
  .issue_stripe     (u_project.issue_stripe_q),
  .issue_line       (u_project.issue_line_q),
  .issue_column     (u_project.issue_column_q),
  .issue_busy       (u_project.issue_busy_q),
  .issue_beat       (u_project.issue_beat_q),
  .issue_last       (u_project.issue_last_q),
  .valid_early      (u_project.valid_q[6:1]),
  .last_early       (u_project.last_q[6:1])
);
