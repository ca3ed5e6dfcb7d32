// =============================================================================
// holefill_background.sv
// Parameter copy load of the hole-fill window
// =============================================================================

// The beat count and the frame-start flag of the line that each beat belongs
// to are kept here from the readout's own line starts, so that the window's
// load can be checked against them.
module holefill_background_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic rdo_line_sof,
  input logic beat_take,
  input logic beat_first,
  input logic beat_last,
  input logic beat_sof,
  input logic frame_start,
  input logic emit
);

  logic       taken_q;
  logic       loaded_q;
  logic [7:0] beat_count_q;
  logic       started_sof_q;
  logic       line_sof_q;
  logic       expected_sof;

  assign expected_sof = (beat_count_q == 8'd0) ? started_sof_q : line_sof_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q      <= 1'b0;
      loaded_q     <= 1'b0;
      beat_count_q <= 8'd0;
    end else begin
      if (beat_take) begin
        taken_q      <= 1'b1;
        beat_count_q <= beat_count_q + 8'd1;
      end
      if (frame_start) begin
        loaded_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      started_sof_q <= rdo_line_sof;
    end
    if (beat_take && (beat_count_q == 8'd0)) begin
      line_sof_q <= started_sof_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      first_beat_loads_copies  : assert (!(beat_take && !taken_q) || frame_start);
      copies_loaded_before_use : assert (!emit || loaded_q);
      beat_flags_follow_line   : assert (!beat_take || ((beat_first == (beat_count_q == 8'd0))
                                                        && (beat_last == (beat_count_q == 8'd255))
                                                        && (beat_sof == expected_sof)));
      load_at_frame_lines      : assert (!beat_take || (frame_start == ((beat_count_q == 8'd0) && expected_sof)));
    end
  end

endmodule

bind dibr_holefill holefill_background_check u_background_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .start        (u_readout.start),
  .rdo_line_sof (rdo_line_sof),
  .beat_take    (beat_take),
  .beat_first   (beat_first),
  .beat_last    (beat_last),
  .beat_sof     (beat_sof),
  .frame_start  (frame_start),
  .emit         (u_window.emit)
);

bind dibr first_line_contract #(.PROVE (1'b0)) u_line_contract (
  .clk        (core_clk),
  .rst_n      (core_rst_n_sync),
  .line_valid (rdo_line_valid),
  .line_sof   (rdo_line_sof),
  .line_done  (rdo_line_done)
);

bind dibr read_data_contract #(.PROVE (1'b0)) u_read_data_contract (
  .clk           (core_clk),
  .rst_n         (core_rst_n_sync),
  .rd_en         (rdo_rd_en),
  .rd_data_valid (rdo_rd_data_valid)
);

// -----------------------------------------------------------------------------
// Strengthening invariants
// -----------------------------------------------------------------------------

// Facts about the reads in flight, the read buffer and the line that each
// buffered beat belongs to, which together make the assertions inductive.
// Each is proved with them.
module readout_progress_check (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       beat_take,
  input logic       held_valid,
  input logic       line_done_seen,
  input logic [3:1] read_history,
  input logic       active,
  input logic       issued,
  input logic [7:0] word,
  input logic [2:0] reserved,
  input logic       line_sof,
  input logic       rd_en,
  input logic       read_delayed,
  input logic       clr_en,
  input logic       line_done,
  input logic [7:0] rd_word,
  input logic [7:0] word_delayed,
  input logic [7:0] clr_word,
  input logic [4:0] entry_flags [5],
  input logic [2:0] write_index,
  input logic [2:0] read_index,
  input logic [2:0] count,
  input logic [7:0] push_word,

  // Checker state
  input logic       taken,
  input logic       loaded,
  input logic [7:0] beat_count,
  input logic       started_sof,
  input logic       taking_sof
);

  logic       started_seen_q;
  logic [2:0] in_flight;
  logic [8:0] index_sum;
  logic       entries_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_seen_q <= 1'b0;
    end else if (start) begin
      started_seen_q <= 1'b1;
    end
  end

  assign in_flight = 3'(rd_en) + 3'(read_history[1]) + 3'(read_history[2]) + 3'(read_history[3]);
  assign index_sum = 9'(read_index) + 9'(count);

  // Buffered beats, oldest first, with the line each belongs to
  always_comb begin
    entries_ok = 1'b1;
    for (int k = 0; k < 5; k++) begin
      logic [3:0] sum;
      logic [2:0] slot;
      logic [7:0] position;
      logic       current_line;

      sum          = 4'(read_index) + 4'(k);
      slot         = (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
      position     = beat_count + 8'(k);
      current_line = !active || (9'(k) + 9'(push_word) >= 9'(count));
      if (3'(k) < count) begin
        entries_ok = entries_ok
                     && (entry_flags[slot][4] == (position == 8'd0))
                     && (entry_flags[slot][3] == (position == 8'd255))
                     && (entry_flags[slot][2] == (current_line ? started_sof : taking_sof));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Reads in flight
      assert ((read_delayed == read_history[1]) && (clr_en == read_history[2]));
      assert (!rd_en || (rd_word == word - 8'd1));
      assert (!read_delayed || (word_delayed == word - 8'd1 - 8'(rd_en)));
      assert (!clr_en || (clr_word == word - 8'd1 - 8'(rd_en) - 8'(read_delayed)));
      assert (push_word + 8'(in_flight) == word);

      // Line progress
      assert (!issued || (word == 8'd0));
      assert (active || ((in_flight == 3'd0) && (word == 8'd0) && (push_word == 8'd0) && !line_done));
      assert (!active || issued || (9'(word) >= 9'(in_flight)));
      assert (!line_done || (active && issued && read_history[3] && !read_history[2] && !read_history[1] && !rd_en));
      assert (started_seen_q || (!active && !issued && (count == 3'd0)));
      assert (!started_seen_q || (started_sof == line_sof));

      // Read buffer
      assert ((count <= 3'd5) && (reserved <= 3'd5) && (read_index < 3'd5) && (write_index < 3'd5));
      assert (4'(reserved) == 4'(in_flight) + 4'(count));
      assert (write_index == ((index_sum >= 9'd5) ? 3'(index_sum - 9'd5) : 3'(index_sum)));
      assert (beat_count == push_word - 8'(count));
      assert (entries_ok);

      // First line after reset
      assert (taken || (!issued && (word == 8'(reserved)) && !line_done_seen));
      assert (line_done_seen || !started_seen_q || started_sof);
      assert ((beat_count == 8'd0) || (active && (push_word < 8'(count))) || (taking_sof == started_sof));

      // Window
      assert (!held_valid || taken);
      assert (!taken || loaded);
    end
  end

endmodule

bind dibr readout_progress_check u_readout_progress_check (
  .clk            (core_clk),
  .rst_n          (core_rst_n_sync),
  .start          (u_holefill.u_readout.start),
  .beat_take      (u_holefill.beat_take),
  .held_valid     (u_holefill.u_window.held_valid_q),
  .line_done_seen (u_line_contract.done_q),
  .read_history   (u_read_data_contract.rd_en_q),
  .active         (u_holefill.u_readout.active_q),
  .issued         (u_holefill.u_readout.issued_q),
  .word           (u_holefill.u_readout.word_q),
  .reserved       (u_holefill.u_readout.reserved_q),
  .line_sof       (u_holefill.u_readout.line_sof_q),
  .rd_en          (rdo_rd_en),
  .read_delayed   (u_holefill.u_readout.read_delayed_q),
  .clr_en         (rdo_clr_en),
  .line_done      (rdo_line_done),
  .rd_word        (rdo_rd_word),
  .word_delayed   (u_holefill.u_readout.word_delayed_q),
  .clr_word       (rdo_clr_word),
  .entry_flags    (u_holefill.u_readout.entry_flags),
  .write_index    (u_holefill.u_readout.write_index_q),
  .read_index     (u_holefill.u_readout.read_index_q),
  .count          (u_holefill.u_readout.count_q),
  .push_word      (u_holefill.u_readout.push_word_q),
  .taken          (u_holefill.u_background_check.taken_q),
  .loaded         (u_holefill.u_background_check.loaded_q),
  .beat_count     (u_holefill.u_background_check.beat_count_q),
  .started_sof    (u_holefill.u_background_check.started_sof_q),
  .taking_sof     (u_holefill.u_background_check.line_sof_q)
);
