// =============================================================================
// dibr_fabric_stream.sv
// North stream registers, skid buffer and frame seek
// =============================================================================

module dibr_fabric_stream #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= 2'd0;
      rd_ptr_q <= 2'd0;
      count_q  <= 3'd0;
      ready_q  <= 1'b0;
    end else begin
      wr_ptr_q <= wr_ptr_q + {1'b0, push};
      rd_ptr_q <= rd_ptr_q + {1'b0, pop};
      count_q  <= count_next;
      ready_q  <= !clear_busy && ((count_next + {2'b00, ready_q}) < 3'(DEPTH));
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

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;

  logic [1:0] state_q;
  logic       first_q;

  always_comb begin
    pop = 1'b0;
    case (state_q)
      SEEK:    pop = head_valid && !head_sof;
      HOLD:    pop = drop;
      RUN:     pop = consume;
      default: pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEEK;
      first_q <= 1'b0;
    end else begin
      case (state_q)
        SEEK: begin
          if (head_valid && head_sof) begin
            state_q <= HOLD;
          end
        end
        HOLD: begin
          if (drop) begin
            state_q <= SEEK;
          end else if (start) begin
            state_q <= RUN;
            first_q <= 1'b1;
          end
        end
        RUN: begin
          if (consume) begin
            first_q <= 1'b0;
          end
          if (consume && frame_end) begin
            state_q <= SEEK;
          end
        end
        default: state_q <= SEEK;
      endcase
    end
  end

  assign hold       = (state_q == HOLD);
  assign beat_valid = (state_q == RUN) && head_valid;
  assign error      = consume && head_sof && !first_q;

endmodule
