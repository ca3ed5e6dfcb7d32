// =============================================================================
// dibr_holefill_readout.sv
// Z-buffer line readout, clear and read buffer
// =============================================================================

module dibr_holefill_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear_busy,

  // Splat readout port
  input  logic         rdo_line_valid,
  input  logic         rdo_line_sof,
  input  logic [1:0]   rdo_line_frame,
  output logic         rdo_line_done,
  output logic         rdo_rd_en,
  output logic [7:0]   rdo_rd_word,
  input  logic [127:0] rdo_rd_data,
  input  logic         rdo_rd_data_valid,
  output logic         rdo_clr_en,
  output logic [7:0]   rdo_clr_word,

  // Beats to the window
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [115:0] beat_pixels,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_sof,
  output logic [1:0]   beat_frame
);

  // Three cycles of read latency plus two entries
  localparam int Entries = 5;

  // ---------------------------------------------------------------------------
  // Line control
  // ---------------------------------------------------------------------------

  logic       active_q;
  logic       issued_q;
  logic [7:0] word_q;
  logic       line_sof_q;
  logic [1:0] line_frame_q;
  logic [2:0] reserved_q;
  logic       start;
  logic       issue;

  // A new line is taken from the cycle after the done pulse, by which time
  // the splat engine has lowered rdo_line_valid or moved to the next line.
  assign start = !active_q && rdo_line_valid && !clear_busy;

  // Every read holds a buffer entry from its issue until the beat is taken.
  assign issue = active_q && !issued_q && (reserved_q < 3'(Entries) || beat_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      issued_q   <= 1'b0;
      word_q     <= '0;
      reserved_q <= '0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
      end else if (rdo_line_done) begin
        active_q <= 1'b0;
      end

      if (start) begin
        issued_q <= 1'b0;
      end else if (issue && word_q == 8'hff) begin
        issued_q <= 1'b1;
      end

      if (issue) begin
        word_q <= word_q + 8'd1;
      end

      reserved_q <= reserved_q + 3'(issue) - 3'(beat_take);
    end
  end

  // First line after reset starts a frame
  // issued_q is low at a start only for the first line since reset. That
  // line must begin a frame, so that the parameter copies are loaded from
  // the captured set before any beat reads them.
  first_line_starts_frame : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    start && !issued_q |-> rdo_line_sof
  );

  always_ff @(posedge clk) begin
    if (start) begin
      line_sof_q   <= rdo_line_sof;
      line_frame_q <= rdo_line_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and clear requests
  // ---------------------------------------------------------------------------

  logic       read_delayed_q;
  logic [7:0] word_delayed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_rd_en      <= 1'b0;
      read_delayed_q <= 1'b0;
      rdo_clr_en     <= 1'b0;
      rdo_line_done  <= 1'b0;
    end else begin
      rdo_rd_en      <= issue;
      read_delayed_q <= rdo_rd_en;
      rdo_clr_en     <= read_delayed_q;
      rdo_line_done  <= rdo_clr_en && rdo_clr_word == 8'hff;
    end
  end

  // A word is cleared two cycles after its read, the earliest that the port
  // allows, so the done pulse follows the last read by three cycles.
  always_ff @(posedge clk) begin
    rdo_rd_word    <= word_q;
    word_delayed_q <= rdo_rd_word;
    rdo_clr_word   <= word_delayed_q;
  end

  // ---------------------------------------------------------------------------
  // Read buffer
  // ---------------------------------------------------------------------------

  // Each pixel is kept as {present, depth[7:4], color}, which is all that
  // the filter uses of its depth.
  logic [115:0] entry_pixels [Entries];
  logic [4:0]   entry_flags  [Entries];
  logic [2:0]   write_index_q;
  logic [2:0]   read_index_q;
  logic [2:0]   count_q;
  logic [7:0]   push_word_q;
  logic [115:0] packed_pixels;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      packed_pixels[29*lane+28]       = |rdo_rd_data[32*lane+24 +: 8];
      packed_pixels[29*lane+24 +: 4]  = rdo_rd_data[32*lane+28 +: 4];
      packed_pixels[29*lane    +: 24] = rdo_rd_data[32*lane +: 24];
    end
  end

  // Each entry is clock gated rather than enabled bit by bit, because it
  // loads only once in five reads.
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic         entry_clk;
    logic [115:0] entry_pixels_q;
    logic [4:0]   entry_flags_q;

    dibr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rdo_rd_data_valid && write_index_q == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pixels_q <= packed_pixels;
      entry_flags_q  <= {push_word_q == 8'h00, push_word_q == 8'hff, line_sof_q, line_frame_q};
    end

    assign entry_pixels[entry] = entry_pixels_q;
    assign entry_flags[entry]  = entry_flags_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      push_word_q   <= '0;
    end else begin
      if (rdo_rd_data_valid) begin
        write_index_q <= write_index_q == 3'(Entries - 1) ? 3'd0 : write_index_q + 3'd1;
        push_word_q   <= push_word_q + 8'd1;
      end

      if (beat_take) begin
        read_index_q <= read_index_q == 3'(Entries - 1) ? 3'd0 : read_index_q + 3'd1;
      end

      count_q <= count_q + 3'(rdo_rd_data_valid) - 3'(beat_take);
    end
  end

  assign beat_valid  = count_q != 3'd0;
  assign beat_pixels = entry_pixels[read_index_q];
  assign beat_first  = entry_flags[read_index_q][4];
  assign beat_last   = entry_flags[read_index_q][3];
  assign beat_sof    = entry_flags[read_index_q][2];
  assign beat_frame  = entry_flags[read_index_q][1:0];

endmodule
