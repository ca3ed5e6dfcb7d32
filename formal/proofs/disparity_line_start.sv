// =============================================================================
// disparity_line_start.sv
// Line starts of the projection at the disparity unit
// =============================================================================

// Each beat that the projection issues gets two tags here, line start (the
// first beat of block column 0) and stripe 0. The tags travel with the beat
// through the 19 stages, the output buffer and the skid buffer of the
// disparity unit on the RTL's own valid bits and pointers, as a frame-start
// flag set at every line start would. Where such a beat issues, the column
// count already stands at 0, and in stripe 0 the parameter copy already
// holds what a new load would take.
module disparity_line_start_check (
  input logic         clk,
  input logic         rst_n,

  // Projection
  input logic         block_commit,
  input logic         issue_busy,
  input logic [1:0]   issue_beat,
  input logic         issue_stripe,
  input logic [10:0]  issue_line,
  input logic [6:0]   issue_column,
  input logic [19:1]  valid,
  input logic [19:1]  first,
  input logic [4:0]   out_credit,
  input logic [4:0]   out_write,
  input logic [4:0]   out_read,
  input logic [5:0]   out_count,
  input logic [32:0]  out_entries [24],
  input logic         dep_valid,
  input logic         dep_ready,

  // Disparity unit
  input logic [32:0]  skid_entries [2],
  input logic         skid_write,
  input logic         skid_read,
  input logic [1:0]   skid_count,
  input logic         skid_ready,
  input logic         issue,
  input logic         head_first,
  input logic [9:0]   column,
  input logic [15:0]  gain_copy,
  input logic [7:0]   zero_parallax_copy,
  input logic [5:0]   limit_copy,

  // Captured parameters
  input logic [15:0]  param_gain,
  input logic [7:0]   param_zero_parallax,
  input logic [5:0]   param_disp_limit
);

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic [1:0] stage_tag_q [1:19];
  logic [1:0] out_tag_q   [24];
  logic [1:0] skid_tag_q  [2];
  logic [1:0] head_tag;
  logic       skid_push;

  assign skid_push = dep_valid && dep_ready;
  assign head_tag  = skid_tag_q[skid_read];

  always_ff @(posedge clk) begin
    stage_tag_q[1] <= {block_commit && (issue_column == 7'd0), !issue_stripe};
    for (int s = 2; s <= 19; s++) begin
      stage_tag_q[s] <= stage_tag_q[s-1];
    end
    if (valid[19]) begin
      out_tag_q[out_write] <= stage_tag_q[19];
    end
    if (skid_push) begin
      skid_tag_q[skid_write] <= out_tag_q[out_read];
    end
  end

  // ---------------------------------------------------------------------------
  // Column count and parameter copy at a line start
  // ---------------------------------------------------------------------------

  logic [5:0]  limit_load;
  logic [29:0] params_load;

  assign limit_load  = (param_disp_limit > 6'd61) ? 6'd61 : param_disp_limit;
  assign params_load = {param_gain, param_zero_parallax, limit_load};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      column_at_line_start : assert (!(issue && head_tag[1]) || (column == 10'd0));
      copy_at_line_start   : assert (!(issue && head_tag[1] && head_tag[0] && !head_first)
                                     || ({gain_copy, zero_parallax_copy, limit_copy} == params_load));
    end
  end

  // ---------------------------------------------------------------------------
  // Strengthening invariants
  // ---------------------------------------------------------------------------

  // Positions count beats within a line, modulo 256. issued is the position
  // of the next beat that the projection issues, and each beat in flight
  // stands behind it by the number of beats issued after it, itself included.
  logic [7:0] issued;
  logic [7:0] stage_behind [1:19];
  logic [7:0] in_stages;
  logic [7:0] next_position;
  logic       first_now;
  logic       tags_ok;
  logic       flags_ok;
  logic       first_in_flight;

  assign issued    = {issue_column, 1'b0} - 8'(issue_busy);
  assign first_now = !issue_stripe && (issue_line == 11'd0);

  always_comb begin
    stage_behind[1] = 8'(valid[1]);
    for (int s = 2; s <= 19; s++) begin
      stage_behind[s] = stage_behind[s-1] + 8'(valid[s]);
    end
  end

  assign in_stages     = stage_behind[19];
  assign next_position = issued - in_stages - 8'(out_count) - 8'(skid_count);

  always_comb begin
    tags_ok         = 1'b1;
    flags_ok        = 1'b1;
    first_in_flight = 1'b0;

    for (int s = 1; s <= 19; s++) begin
      logic [7:0] position;
      position = issued - stage_behind[s];
      if (valid[s]) begin
        tags_ok         = tags_ok && (stage_tag_q[s][1] == (position == 8'd0))
                                  && ((position != 8'd0) || (stage_tag_q[s][0] == !issue_stripe));
        flags_ok        = flags_ok && (first[s] == ((position == 8'd0) && first_now));
        first_in_flight = first_in_flight || first[s];
      end
    end

    for (int slot = 0; slot < 24; slot++) begin
      logic [4:0] offset;
      logic [7:0] position;
      offset   = (5'(slot) >= out_read) ? 5'(slot) - out_read : 5'(slot) + 5'd24 - out_read;
      position = issued - in_stages - 8'(out_count) + 8'(offset);
      if (6'(offset) < out_count) begin
        tags_ok         = tags_ok && (out_tag_q[slot][1] == (position == 8'd0))
                                  && ((position != 8'd0) || (out_tag_q[slot][0] == !issue_stripe));
        flags_ok        = flags_ok && (out_entries[slot][32] == ((position == 8'd0) && first_now));
        first_in_flight = first_in_flight || out_entries[slot][32];
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      logic       offset;
      logic [7:0] position;
      offset   = 1'(slot) ^ skid_read;
      position = next_position + 8'(offset);
      if (2'(offset) < skid_count) begin
        tags_ok         = tags_ok && (skid_tag_q[slot][1] == (position == 8'd0))
                                  && ((position != 8'd0) || (skid_tag_q[slot][0] == !issue_stripe));
        flags_ok        = flags_ok && (skid_entries[slot][32] == ((position == 8'd0) && first_now));
        first_in_flight = first_in_flight || skid_entries[slot][32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Buffers
      assert (!issue_busy || (issue_beat == 2'd1));
      assert ((out_count <= 6'd24) && (out_read < 5'd24) && (out_write < 5'd24));
      assert (6'(out_write) == ((6'(out_read) + out_count >= 6'd24) ? 6'(out_read) + out_count - 6'd24
                                                                     : 6'(out_read) + out_count));
      assert (6'(out_credit) + 6'(in_stages) + out_count + 6'(issue_busy) == 6'd24);
      assert ((skid_count <= 2'd2) && (skid_write == (skid_read ^ skid_count[0])));
      assert (!skid_ready || (skid_count != 2'd2));

      // Beats in flight
      column_follows_position : assert (column == {next_position, 2'b00});
      tags_follow_position    : assert (tags_ok);
      flags_follow_position   : assert (flags_ok);

      // Parameter copy through stripe 0
      assert (!(!issue_stripe && ((issue_line != 11'd0) || (issue_column != 7'd0)) && !first_in_flight)
              || ({gain_copy, zero_parallax_copy, limit_copy} == params_load));
    end
  end

endmodule

bind dibr disparity_line_start_check u_line_start_check (
  .clk                 (core_clk),
  .rst_n               (core_rst_n_sync),
  .block_commit        (u_project.block_commit),
  .issue_busy          (u_project.issue_busy_q),
  .issue_beat          (u_project.issue_beat_q),
  .issue_stripe        (u_project.issue_stripe_q),
  .issue_line          (u_project.issue_line_q),
  .issue_column        (u_project.issue_column_q),
  .valid               (u_project.valid_q),
  .first               (u_project.first_q),
  .out_credit          (u_project.out_credit_q),
  .out_write           (u_project.u_out_buffer.wr_ptr_q),
  .out_read            (u_project.u_out_buffer.rd_ptr_q),
  .out_count           (u_project.u_out_buffer.count_q),
  .out_entries         (u_project.u_out_buffer.entries),
  .dep_valid           (dep_valid),
  .dep_ready           (dep_ready),
  .skid_entries        (u_disparity.u_depth_skid.entry_q),
  .skid_write          (u_disparity.u_depth_skid.wr_ptr_q),
  .skid_read           (u_disparity.u_depth_skid.rd_ptr_q),
  .skid_count          (u_disparity.u_depth_skid.count_q),
  .skid_ready          (u_disparity.u_depth_skid.in_ready),
  .issue               (u_disparity.issue),
  .head_first          (u_disparity.head_first),
  .column              (u_disparity.column_q),
  .gain_copy           (u_disparity.gain_copy_q),
  .zero_parallax_copy  (u_disparity.zero_parallax_copy_q),
  .limit_copy          (u_disparity.limit_copy_q),
  .param_gain          (param_gain),
  .param_zero_parallax (param_zero_parallax),
  .param_disp_limit    (param_disp_limit)
);

bind dibr stripe_params_contract #(.PROVE (1'b0)) u_stripe_params_contract (
  .clk          (core_clk),
  .rst_n        (core_rst_n_sync),
  .issue_stripe (u_project.issue_stripe_q),
  .issue_line   (u_project.issue_line_q),
  .issue_column (u_project.issue_column_q),
  .params       ({param_phase, param_conf_scale, param_lines, param_gain, param_zero_parallax,
                  param_disp_limit})
);
