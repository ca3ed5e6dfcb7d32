// =============================================================================
// contracts.sv
// Guarantees between neighbouring units, asserted or assumed
// =============================================================================

// Each contract is proved on the unit that drives it (PROVE = 1) and assumed
// by the proof of the unit that reads it (PROVE = 0). Both sample at the
// rising edge of the core clock.

// -----------------------------------------------------------------------------
// First transfer after reset carries the frame start
// -----------------------------------------------------------------------------

module first_transfer_contract #(
  parameter bit PROVE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic valid,
  input logic ready,
  input logic sof
);

  logic taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else if (valid && ready) begin
      taken_q <= 1'b1;
    end
  end

  logic holds;

  assign holds = !rst_n || !(valid && ready) || taken_q || sof;

  if (PROVE) begin : g_prove
    always_ff @(posedge clk) begin
      first_transfer_starts_frame : assert (holds);
    end
  end else begin : g_assume
    always_ff @(posedge clk) begin
      assume (holds);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// First line offered after reset begins a frame
// -----------------------------------------------------------------------------

module first_line_contract #(
  parameter bit PROVE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic line_valid,
  input logic line_sof,
  input logic line_done
);

  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (line_done) begin
      done_q <= 1'b1;
    end
  end

  logic holds;

  assign holds = !rst_n || !line_valid || done_q || line_sof;

  if (PROVE) begin : g_prove
    always_ff @(posedge clk) begin
      first_line_offered_starts_frame : assert (holds);
    end
  end else begin : g_assume
    always_ff @(posedge clk) begin
      assume (holds);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Initial clear flag rises only in reset
// -----------------------------------------------------------------------------

module clear_contract #(
  parameter bit PROVE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic clear_busy
);

  logic clear_busy_past;

  always_ff @(posedge clk) begin
    clear_busy_past <= clear_busy;
  end

  logic holds;

  assign holds = rst_n ? (!clear_busy || clear_busy_past) : clear_busy;

  if (PROVE) begin : g_prove
    always_ff @(posedge clk) begin
      clear_rises_only_in_reset : assert (holds);
    end
  end else begin : g_assume
    always_ff @(posedge clk) begin
      assume (holds);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Readout data three cycles after each read
// -----------------------------------------------------------------------------

module read_data_contract #(
  parameter bit PROVE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic rd_en,
  input logic rd_data_valid
);

  logic [3:1] rd_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= '0;
    end else begin
      rd_en_q <= {rd_en_q[2:1], rd_en};
    end
  end

  logic holds;

  assign holds = !rst_n || (rd_data_valid == rd_en_q[3]);

  if (PROVE) begin : g_prove
    always_ff @(posedge clk) begin
      read_data_follows_read : assert (holds);
    end
  end else begin : g_assume
    always_ff @(posedge clk) begin
      assume (holds);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Captured parameters steady through stripe 0
// -----------------------------------------------------------------------------

// From the cycle after the projection has issued the first block of a frame
// to the end of stripe 0, no parameter that the projection or the disparity
// unit copies may change.
module stripe_params_contract #(
  parameter bit PROVE = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        issue_stripe,
  input logic [10:0] issue_line,
  input logic [6:0]  issue_column,
  input logic [56:0] params
);

  logic [56:0] params_past;

  always_ff @(posedge clk) begin
    params_past <= params;
  end

  logic holds;

  assign holds = !rst_n || issue_stripe || ((issue_line == 11'd0) && (issue_column == 7'd0))
                 || (params == params_past);

  if (PROVE) begin : g_prove
    always_ff @(posedge clk) begin
      params_hold_through_stripe_0 : assert (holds);
    end
  end else begin : g_assume
    always_ff @(posedge clk) begin
      assume (holds);
    end
  end

endmodule
