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
