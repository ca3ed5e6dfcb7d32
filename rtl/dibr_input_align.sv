// =============================================================================
// dibr_input_align.sv
// Frame start decision across the three input streams
// =============================================================================

module dibr_input_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_busy,
  input  logic       up_hold,
  input  logic [1:0] up_hold_frame,
  input  logic       depth_hold,
  input  logic [1:0] depth_hold_frame,
  input  logic       vec_hold,
  input  logic [1:0] vec_hold_frame,
  output logic       frame_go,
  output logic       up_drop,
  output logic       depth_drop,
  output logic       vec_drop
);

  // Frame number differences
  logic [1:0] up_to_depth;
  logic [1:0] up_to_vec;
  logic [1:0] depth_to_vec;

  assign up_to_depth  = depth_hold_frame - up_hold_frame;
  assign up_to_vec    = vec_hold_frame - up_hold_frame;
  assign depth_to_vec = vec_hold_frame - depth_hold_frame;

  logic all_match;
  logic any_far;
  logic up_behind;
  logic depth_behind;
  logic vec_behind;

  assign all_match    = (up_to_depth == 2'd0) && (up_to_vec == 2'd0);
  assign any_far      = (up_to_depth == 2'd2) || (up_to_vec == 2'd2) || (depth_to_vec == 2'd2);
  assign up_behind    = (up_to_depth == 2'd1) || (up_to_vec == 2'd1);
  assign depth_behind = (up_to_depth == 2'd3) || (depth_to_vec == 2'd1);
  assign vec_behind   = (up_to_vec == 2'd3) || (depth_to_vec == 2'd3);

  // Decision
  // The hold flags lag a decision by one cycle, so no new decision is taken
  // while the previous one is still registered. Streams can hold a sof beat
  // that they kept through a core reset, so no decision is taken before the
  // initial clear has ended.
  logic pending;
  logic decide;

  assign pending = frame_go || up_drop || depth_drop || vec_drop;
  assign decide  = up_hold && depth_hold && vec_hold && !pending && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_go   <= 1'b0;
      up_drop    <= 1'b0;
      depth_drop <= 1'b0;
      vec_drop   <= 1'b0;
    end else begin
      frame_go   <= decide && all_match;
      up_drop    <= decide && !all_match && (up_behind || any_far);
      depth_drop <= decide && !all_match && depth_behind;
      vec_drop   <= decide && !all_match && vec_behind;
    end
  end

endmodule
