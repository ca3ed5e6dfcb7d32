// =============================================================================
// dibr_ring_core.sv
// Parameter capture, frame count and error toggle
// =============================================================================

module dibr_ring_core #(
  parameter int                    BANK_WIDTH = 209,
  parameter logic [BANK_WIDTH-1:0] BANK_RESET = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  held_rst_n,
  input  logic                  test_enable,
  input  logic                  frame_go,
  input  logic                  clear_busy,
  input  logic                  frame_error_event,
  input  logic                  req,
  input  logic [BANK_WIDTH-1:0] held,
  input  logic                  error_seen,
  output logic                  ack,
  output logic                  need_params,
  output logic [15:0]           frame_count_gray,
  output logic                  error_toggle,
  output logic [BANK_WIDTH-1:0] captured
);

  // ---------------------------------------------------------------------------
  // Capture handshake
  // ---------------------------------------------------------------------------

  logic req_sync;
  logic capture;
  logic ack_q;
  logic need_params_q;

  dibr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = req_sync && !ack_q && (frame_go || clear_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= capture || (ack_q && req_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_params_q <= 1'b1;
    end else if (capture) begin
      need_params_q <= 1'b0;
    end
  end

  assign ack         = ack_q;
  assign need_params = need_params_q;

  // ---------------------------------------------------------------------------
  // Captured set
  // ---------------------------------------------------------------------------

  dibr_ring_register #(
    .WIDTH       (BANK_WIDTH),
    .RESET_VALUE (BANK_RESET)
  ) u_captured (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (capture),
    .d           (held),
    .q           (captured)
  );

  // ---------------------------------------------------------------------------
  // Frame count
  // ---------------------------------------------------------------------------

  logic [15:0] frame_count_q;
  logic [15:0] frame_count_next;
  logic [15:0] frame_count_gray_q;

  assign frame_count_next = frame_count_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q      <= '0;
      frame_count_gray_q <= '0;
    end else if (frame_go) begin
      frame_count_q      <= frame_count_next;
      frame_count_gray_q <= frame_count_next ^ (frame_count_next >> 1);
    end
  end

  assign frame_count_gray = frame_count_gray_q;

  // ---------------------------------------------------------------------------
  // Frame error toggle
  // ---------------------------------------------------------------------------

  // The toggle flips only after the ring has seen the previous flip, so that
  // errors on consecutive beats cannot cancel out between two ring samples.
  // Errors that arrive in the meantime are merged into one pending flip.
  logic error_seen_sync;
  logic error_pending_q;
  logic error_toggle_q;
  logic error_send;

  dibr_sync u_error_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_seen),
    .q     (error_seen_sync)
  );

  assign error_send = error_pending_q && error_toggle_q == error_seen_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
    end else begin
      error_pending_q <= frame_error_event || (error_pending_q && !error_send);
    end
  end

  // The toggle is cleared only with both domains in reset. Clearing it on a
  // core reset alone would flip it and raise a false FRAME_ERROR. That reset
  // is released while the core is still in reset or in its initial clear, so
  // no flip is pending at the release.
  always_ff @(posedge clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      error_toggle_q <= 1'b0;
    end else if (error_send) begin
      error_toggle_q <= !error_toggle_q;
    end
  end

  assign error_toggle = error_toggle_q;

endmodule
