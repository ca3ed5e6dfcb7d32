// =============================================================================
// dibr_input.sv
// West port, frame alignment and line counting
// =============================================================================

module dibr_input #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  keep_rst_n,
  input  logic                  test_enable,

  // West port
  input  logic [95:0]           up_data,
  input  logic                  up_sof,
  input  logic                  up_eol,
  input  logic                  up_valid,
  input  logic [1:0]            up_frame,
  output logic                  up_ready,

  input  logic                  clear_busy,
  input  logic [10:3]           param_lines,

  // Frame alignment with the fabric streams
  input  logic                  depth_hold,
  input  logic [1:0]            depth_hold_frame,
  input  logic                  vec_hold,
  input  logic [1:0]            vec_hold_frame,
  input  logic                  depth_error,
  input  logic                  vec_error,
  output logic                  frame_go,
  output logic                  depth_drop,
  output logic                  vec_drop,
  output logic                  frame_error_event,

  // Pixel beats to the disparity unit
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [24*LANES-1:0]   pix_color,
  output logic                  pix_sof,
  output logic                  pix_eol,
  output logic [1:0]            pix_frame
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 100;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [95:0] port_data_q;
  logic        port_sof_q;
  logic        port_eol_q;
  logic        port_valid_q;
  logic [1:0]  port_frame_q;

  always_ff @(posedge clk) begin
    port_data_q  <= up_data;
    port_sof_q   <= up_sof;
    port_eol_q   <= up_eol;
    port_valid_q <= up_valid;
    port_frame_q <= up_frame;
  end

  logic ready_q;
  logic ready_seen_q;

  // The skid buffer and the seek state keep their beats through a core reset
  // and are cleared only with both resets (keep_rst_n), so that a beat taken
  // from the sender is never discarded and no stream loses a frame that the
  // others keep (Lobatse-DIBR Interface Specification, section 4.2).
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign up_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [1:0]       wr_ptr_q;
  logic [1:0]       rd_ptr_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;

  assign push = port_valid_q && ready_seen_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= {port_frame_q, port_eol_q, port_sof_q, port_data_q};
    end
  end

  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      wr_ptr_q <= 2'd0;
      rd_ptr_q <= 2'd0;
      count_q  <= 3'd0;
    end else begin
      wr_ptr_q <= wr_ptr_q + {1'b0, push};
      rd_ptr_q <= rd_ptr_q + {1'b0, pop};
      count_q  <= count_next;
    end
  end

  // One beat can still be in the port registers when ready falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !clear_busy && ((count_next + {2'b00, ready_q}) < 3'(DEPTH));
    end
  end

  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic [95:0]      head_data;
  logic             head_sof;
  logic             head_eol;
  logic [1:0]       head_frame;

  assign head       = entry_q[rd_ptr_q];
  assign head_valid = (count_q != 3'd0);
  assign head_data  = head[95:0];
  assign head_sof   = head[96];
  assign head_eol   = head[97];
  assign head_frame = head[99:98];

  // ---------------------------------------------------------------------------
  // Frame alignment
  // ---------------------------------------------------------------------------

  // A held sof beat survives a core reset, so hold_q is cleared only with
  // both resets. A core reset clears run_q with the rest of the domain, and
  // the stream seeks again from the beats that it still holds.
  logic hold_q;
  logic run_q;
  logic seek;
  logic up_drop;

  assign seek = !hold_q && !run_q;

  dibr_input_align u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_busy       (clear_busy),
    .up_hold          (hold_q),
    .up_hold_frame    (head_frame),
    .depth_hold       (depth_hold),
    .depth_hold_frame (depth_hold_frame),
    .vec_hold         (vec_hold),
    .vec_hold_frame   (vec_hold_frame),
    .frame_go         (frame_go),
    .up_drop          (up_drop),
    .depth_drop       (depth_drop),
    .vec_drop         (vec_drop)
  );

  // ---------------------------------------------------------------------------
  // Stripe, line and beat counters
  // ---------------------------------------------------------------------------

  logic       stripe_q;
  logic [10:0] line_q;
  logic [7:0] beat_q;
  logic       half_q;
  logic [1:0] frame_q;
  logic [7:0] lines_copy_q;
  logic [7:0] block_row_last;

  logic       first_beat;
  logic       last_beat_of_line;
  logic       last_line;
  logic       last_half;
  logic       transfer;
  logic       frame_end;

  assign block_row_last    = lines_copy_q - 8'd1;
  assign first_beat        = !stripe_q && (line_q == 11'd0) && (beat_q == 8'd0);
  assign last_beat_of_line = (beat_q == 8'd255);
  assign last_line         = (line_q == {block_row_last, 3'b111});
  assign last_half         = (LANES == 4) || half_q;
  assign transfer          = pix_valid && pix_ready;
  assign frame_end         = transfer && last_half && last_beat_of_line && last_line && stripe_q;

  always_comb begin
    pop = 1'b0;
    if (seek) begin
      pop = head_valid && !head_sof;
    end else if (hold_q) begin
      pop = up_drop;
    end else begin
      pop = transfer && last_half;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      hold_q <= 1'b0;
    end else if (hold_q) begin
      hold_q <= !up_drop && !frame_go;
    end else if (seek) begin
      hold_q <= head_valid && head_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (hold_q) begin
      run_q <= !up_drop && frame_go;
    end else if (frame_end) begin
      run_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_q <= 1'b0;
      line_q   <= 11'd0;
      beat_q   <= 8'd0;
      half_q   <= 1'b0;
    end else if (transfer) begin
      if (!last_half) begin
        half_q <= 1'b1;
      end else begin
        half_q <= 1'b0;
        beat_q <= beat_q + 8'd1;
        if (last_beat_of_line) begin
          if (last_line) begin
            line_q   <= 11'd0;
            stripe_q <= !stripe_q;
          end else begin
            line_q <= line_q + 11'd1;
          end
        end
      end
    end
  end

  // Stripe turns exactly at a stripe end
  // stripe_q is read only at the first beat of line 0 and at the last beat
  // of the last line, so a wrong value between those beats would not show at
  // the ports. These two hold it right at every beat.
  stripe_turns_at_stripe_end : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(transfer && last_half && last_beat_of_line && last_line) |-> stripe_q != $past(stripe_q)
  );

  stripe_holds_within_stripe : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    stripe_q != $past(stripe_q) |-> $past(transfer && last_half && last_beat_of_line && last_line)
  );

  always_ff @(posedge clk) begin
    if (hold_q && frame_go) begin
      frame_q <= head_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Parameter copy
  // ---------------------------------------------------------------------------

  logic param_load;
  logic param_clk;

  assign param_load = transfer && first_beat && !half_q;

  dibr_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_load),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  // Line count in blocks of eight, at least two
  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_copy_q <= 8'd135;
    end else if (param_lines[10:4] == 7'd0) begin
      lines_copy_q <= 8'd2;
    end else begin
      lines_copy_q <= param_lines[10:3];
    end
  end

  // ---------------------------------------------------------------------------
  // Framing errors
  // ---------------------------------------------------------------------------

  logic up_error;

  assign up_error = pop && run_q
                    && ((head_sof != first_beat) || (head_eol != last_beat_of_line));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_event <= 1'b0;
    end else begin
      frame_error_event <= up_error || depth_error || vec_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel beats
  // ---------------------------------------------------------------------------

  assign pix_valid = run_q && head_valid;
  assign pix_sof   = first_beat && !half_q;
  assign pix_eol   = last_beat_of_line && last_half;
  assign pix_frame = frame_q;

  generate
    if (LANES == 4) begin : g_four
      assign pix_color = head_data;
    end else begin : g_two
      assign pix_color = half_q ? head_data[95:48] : head_data[47:0];
    end
  endgenerate

endmodule
