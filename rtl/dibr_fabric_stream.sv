// =============================================================================
// dibr_fabric_stream.sv
// North stream registers, skid buffer and frame seek
// =============================================================================

module dibr_fabric_stream #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             keep_rst_n,

  // Port
  input  logic [WIDTH-1:0] port_data,
  input  logic             port_sof,
  input  logic             port_valid,
  input  logic [1:0]       port_frame,
  output logic             port_ready,

  input  logic             clear_busy,

  // Frame alignment
  output logic             hold,
  output logic [1:0]       hold_frame,
  input  logic             start,
  input  logic             drop,
  output logic             error,

  // Beats of a running frame
  output logic             beat_valid,
  output logic [WIDTH-1:0] beat_data,
  input  logic             consume,
  input  logic             frame_end
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] port_data_q;
  logic             port_sof_q;
  logic             port_valid_q;
  logic [1:0]       port_frame_q;

  always_ff @(posedge clk) begin
    port_data_q  <= port_data;
    port_sof_q   <= port_sof;
    port_valid_q <= port_valid;
    port_frame_q <= port_frame;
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

  assign port_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic               push;
  logic               pop;
  logic [WIDTH+2:0]   entry_q [DEPTH];
  logic [1:0]         wr_ptr_q;
  logic [1:0]         rd_ptr_q;
  logic [2:0]         count_q;
  logic [2:0]         count_next;

  assign push = port_valid_q && ready_seen_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= {port_frame_q, port_sof_q, port_data_q};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !clear_busy && ((count_next + {2'b00, ready_q}) < 3'(DEPTH));
    end
  end

  logic [WIDTH+2:0] head;
  logic             head_valid;
  logic             head_sof;

  assign head       = entry_q[rd_ptr_q];
  assign head_valid = (count_q != 3'd0);
  assign head_sof   = head[WIDTH];
  assign hold_frame = head[WIDTH+2:WIDTH+1];
  assign beat_data  = head[WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Seek, hold and run
  // ---------------------------------------------------------------------------

  // A held sof beat survives a core reset, so hold_q is cleared only with
  // both resets. A core reset clears run_q with the rest of the domain, and a
  // stream that was running seeks again from the beats that it still holds.
  logic hold_q;
  logic run_q;
  logic first_q;
  logic seek;

  assign seek = !hold_q && !run_q;

  always_comb begin
    pop = 1'b0;
    if (seek) begin
      pop = head_valid && !head_sof;
    end else if (hold_q) begin
      pop = drop;
    end else begin
      pop = consume;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      hold_q <= 1'b0;
    end else if (hold_q) begin
      hold_q <= !drop && !start;
    end else if (seek) begin
      hold_q <= head_valid && head_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      first_q <= 1'b0;
    end else if (hold_q) begin
      if (!drop && start) begin
        run_q   <= 1'b1;
        first_q <= 1'b1;
      end
    end else if (run_q) begin
      if (consume) begin
        first_q <= 1'b0;
      end
      if (consume && frame_end) begin
        run_q <= 1'b0;
      end
    end
  end

  assign hold       = hold_q;
  assign beat_valid = run_q && head_valid;
  assign error      = consume && head_sof && !first_q;

endmodule
