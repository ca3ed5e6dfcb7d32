// =============================================================================
// dibr_xcheck_tb.sv
// Unknown control outputs after reset, four-state
// =============================================================================

`timescale 1ns/1ps

module dibr_xcheck_tb;

  localparam real      CORE_PERIOD_NS = 9.615;
  localparam real      RING_PERIOD_NS = 50.0;
  localparam int       RESET_CYCLES   = 8;
  localparam int       IDLE_CYCLES    = 400;
  localparam int       TAIL_CYCLES    = 40;
  localparam int       MAX_REPORTS    = 20;
  localparam bit [5:0] STATION        = 6'h05;
  localparam int       WORDS          = 6;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        up_ready;
  logic        fab_depth_ready;
  logic        fab_vec_ready;
  logic [95:0] sv_data;
  logic        sv_sof;
  logic        sv_eol;
  logic        sv_valid;
  logic [1:0]  sv_frame;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  dibr dut (
    .up_data         ('0),
    .up_sof          (1'b0),
    .up_eol          (1'b0),
    .up_valid        (1'b0),
    .up_frame        (2'd0),
    .up_ready        (up_ready),
    .fab_depth_data  ('0),
    .fab_depth_sof   (1'b0),
    .fab_depth_valid (1'b0),
    .fab_depth_frame (2'd0),
    .fab_depth_ready (fab_depth_ready),
    .fab_vec_data    ('0),
    .fab_vec_sof     (1'b0),
    .fab_vec_valid   (1'b0),
    .fab_vec_frame   (2'd0),
    .fab_vec_ready   (fab_vec_ready),
    .sv_data         (sv_data),
    .sv_sof          (sv_sof),
    .sv_eol          (sv_eol),
    .sv_valid        (sv_valid),
    .sv_frame        (sv_frame),
    .sv_ready        (1'b1),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Both resets are asserted from time zero, so checking starts at the
  // second edge of each clock, once the asynchronous clears have acted.
  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_checked = 0;
  int  ring_checked = 0;
  int  failures = 0;
  int  ready_cycles = 0;
  int  ring_words = 0;

  function automatic void report(string name, logic [15:0] value);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%s is %b at %t", name, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges >= 2) begin
      core_checked++;
      if ($isunknown(up_ready))        report("up_ready", 16'(up_ready));
      if ($isunknown(fab_depth_ready)) report("fab_depth_ready", 16'(fab_depth_ready));
      if ($isunknown(fab_vec_ready))   report("fab_vec_ready", 16'(fab_vec_ready));
      if ($isunknown(sv_valid))        report("sv_valid", 16'(sv_valid));
      if ($isunknown(sv_sof))          report("sv_sof", 16'(sv_sof));
      if ($isunknown(sv_eol))          report("sv_eol", 16'(sv_eol));
      if ($isunknown(sv_frame))        report("sv_frame", 16'(sv_frame));
      if ($isunknown(scan_out))        report("scan_out", scan_out);
      if (up_ready === 1'b1)           ready_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= 2) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", 16'(ring_out_valid));
      if (ring_out_valid === 1'b1)    ring_words++;
    end
  end

  // ===========================================================================
  // Ring words
  // ===========================================================================

  task automatic ring_word(input bit [1:0] op, input bit [5:0] station,
                           input bit [7:0] address, input bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {op, station, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle inputs through the initial clear of the z-buffer
    repeat (IDLE_CYCLES) @(posedge core_clk);

    ring_word(2'd1, STATION, 8'h02, 16'h0040);
    ring_word(2'd2, STATION, 8'h02, 16'h0000);
    ring_word(2'd2, STATION, 8'h01, 16'h0000);
    ring_word(2'd1, STATION + 6'd1, 8'h03, 16'h0200);
    ring_word(2'd1, STATION, 8'h00, 16'h0001);
    ring_word(2'd2, STATION, 8'h00, 16'h0000);

    repeat (TAIL_CYCLES) @(posedge core_clk);

    if (failures > MAX_REPORTS) begin
      $display("XCHECK %0d more unknown values not shown", failures - MAX_REPORTS);
    end
    // A run in which the block never leaves reset would pass unseen, so the
    // readies must rise after the clear and the ring words must come out.
    if (ready_cycles == 0 || ring_words != WORDS) begin
      $error("XCHECK FAIL up_ready high in %0d cycles, %0d of %0d ring words out",
             ready_cycles, ring_words, WORDS);
    end else if (failures != 0) begin
      $error("XCHECK FAIL %0d unknown values in %0d core and %0d ring cycles",
             failures, core_checked, ring_checked);
    end else begin
      $display("XCHECK PASS %0d core and %0d ring cycles checked", core_checked, ring_checked);
    end
    $finish;
  end

endmodule
