// =============================================================================
// input_stripe_reads.sv
// Beats at which the input stage reads its stripe flag
// =============================================================================

// A second input stage takes the same inputs as the design's own, and the
// proof cuts its stripe flag, so that flag may take any value at every step.
// It must agree with the design's flag only in a cycle that transfers the
// first beat of line 0 or the last beat of the last line. Both stages must
// then drive the same outputs and hold the same state.
module input_stripe_reads_check #(
  parameter int LANES = 4
) (
  input logic                clk,
  input logic                rst_n,
  input logic                keep_rst_n,
  input logic                test_enable,
  input logic [95:0]         up_data,
  input logic                up_sof,
  input logic                up_eol,
  input logic                up_valid,
  input logic [1:0]          up_frame,
  input logic                up_ready,
  input logic                clear_busy,
  input logic [10:3]         param_lines,
  input logic                depth_hold,
  input logic [1:0]          depth_hold_frame,
  input logic                vec_hold,
  input logic [1:0]          vec_hold_frame,
  input logic                depth_error,
  input logic                vec_error,
  input logic                frame_go,
  input logic                depth_drop,
  input logic                vec_drop,
  input logic                frame_error_event,
  input logic                pix_valid,
  input logic                pix_ready,
  input logic [24*LANES-1:0] pix_color,
  input logic                pix_sof,
  input logic                pix_eol,
  input logic [1:0]          pix_frame,

  // State of the design's input stage
  input logic                stripe_q,
  input logic [10:0]         line_q,
  input logic [7:0]          beat_q,
  input logic                half_q,
  input logic                transfer,
  input logic                last_half,
  input logic                last_beat_of_line,
  input logic                last_line,
  input logic                hold_q,
  input logic                run_q,
  input logic                up_drop,
  input logic [2:0]          count_q,
  input logic [1:0]          wr_ptr_q,
  input logic [1:0]          rd_ptr_q,
  input logic                ready_seen_q,
  input logic [7:0]          lines_copy_q,
  input logic [1:0]          frame_q,
  input logic [95:0]         port_data_q,
  input logic                port_sof_q,
  input logic                port_eol_q,
  input logic                port_valid_q,
  input logic [1:0]          port_frame_q,
  input logic [99:0]         entry_q [4]
);

  // ---------------------------------------------------------------------------
  // Second input stage
  // ---------------------------------------------------------------------------

  logic                twin_up_ready;
  logic                twin_frame_go;
  logic                twin_depth_drop;
  logic                twin_vec_drop;
  logic                twin_frame_error_event;
  logic                twin_pix_valid;
  logic [24*LANES-1:0] twin_pix_color;
  logic                twin_pix_sof;
  logic                twin_pix_eol;
  logic [1:0]          twin_pix_frame;

  dibr_input #(
    .LANES (LANES)
  ) u_twin (
    .clk               (clk),
    .rst_n             (rst_n),
    .keep_rst_n        (keep_rst_n),
    .test_enable       (test_enable),
    .up_data           (up_data),
    .up_sof            (up_sof),
    .up_eol            (up_eol),
    .up_valid          (up_valid),
    .up_frame          (up_frame),
    .up_ready          (twin_up_ready),
    .clear_busy        (clear_busy),
    .param_lines       (param_lines),
    .depth_hold        (depth_hold),
    .depth_hold_frame  (depth_hold_frame),
    .vec_hold          (vec_hold),
    .vec_hold_frame    (vec_hold_frame),
    .depth_error       (depth_error),
    .vec_error         (vec_error),
    .frame_go          (twin_frame_go),
    .depth_drop        (twin_depth_drop),
    .vec_drop          (twin_vec_drop),
    .frame_error_event (twin_frame_error_event),
    .pix_valid         (twin_pix_valid),
    .pix_ready         (pix_ready),
    .pix_color         (twin_pix_color),
    .pix_sof           (twin_pix_sof),
    .pix_eol           (twin_pix_eol),
    .pix_frame         (twin_pix_frame)
  );

  // ---------------------------------------------------------------------------
  // Read points
  // ---------------------------------------------------------------------------

  logic read_point;

  assign read_point = transfer && (((line_q == 11'd0) && (beat_q == 8'd0))
                                   || (last_half && last_beat_of_line && last_line));

  always_ff @(posedge clk) begin
    if (read_point) begin
      assume (u_twin.stripe_q == stripe_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs and state
  // ---------------------------------------------------------------------------

  // Skid entries that hold a beat
  logic entries_match;

  always_comb begin
    entries_match = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ((2'(2'(k) - rd_ptr_q) < 2'(count_q)) || (count_q == 3'd4)) begin
        entries_match = entries_match && (u_twin.entry_q[k] == entry_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stripe_read_outputs : assert ({twin_up_ready, twin_frame_go, twin_depth_drop, twin_vec_drop,
                                     twin_frame_error_event, twin_pix_valid}
                                    == {up_ready, frame_go, depth_drop, vec_drop,
                                        frame_error_event, pix_valid});
      stripe_read_beats   : assert (!transfer || ({twin_pix_color, twin_pix_sof, twin_pix_eol, twin_pix_frame}
                                                  == {pix_color, pix_sof, pix_eol, pix_frame}));

      // Strengthening
      stripe_read_counts  : assert ({u_twin.line_q, u_twin.beat_q, u_twin.half_q, u_twin.run_q,
                                     u_twin.lines_copy_q, u_twin.up_drop}
                                    == {line_q, beat_q, half_q, run_q, lines_copy_q, up_drop});
      stripe_read_frame   : assert (!run_q || (u_twin.frame_q == frame_q));
    end
  end

  // The port registers, the skid buffer and hold_q keep their values through a
  // core reset, so their agreement is checked whenever keep_rst_n is high.
  always_ff @(posedge clk) begin
    if (keep_rst_n) begin
      stripe_read_kept    : assert ({u_twin.hold_q, u_twin.count_q, u_twin.wr_ptr_q, u_twin.rd_ptr_q,
                                     u_twin.ready_seen_q}
                                    == {hold_q, count_q, wr_ptr_q, rd_ptr_q, ready_seen_q});
      stripe_read_port    : assert ({u_twin.port_data_q, u_twin.port_sof_q, u_twin.port_eol_q,
                                     u_twin.port_valid_q, u_twin.port_frame_q}
                                    == {port_data_q, port_sof_q, port_eol_q, port_valid_q, port_frame_q});
      stripe_read_entries : assert (entries_match);
      stripe_read_fill    : assert ((count_q <= 3'd4) && (2'(wr_ptr_q - rd_ptr_q) == 2'(count_q)));
      stripe_read_state   : assert (!(hold_q && run_q) && (!hold_q || (count_q != 3'd0)));
    end
  end

endmodule

bind dibr_harness.u_dibr.u_input input_stripe_reads_check u_stripe_reads (.*);
