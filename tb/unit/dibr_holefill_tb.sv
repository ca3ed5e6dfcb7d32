// =============================================================================
// dibr_holefill_tb.sv
// Hole fill and output stage unit testbench
// =============================================================================

`timescale 1ns / 1ps

module dibr_holefill_tb;

  localparam int  LineLimit  = 64;
  localparam int  FrameLimit = 16;
  localparam int  Width      = 1024;
  localparam real Period     = 9.615;

  // ---------------------------------------------------------------------------
  // Clock, reset and run options
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b1;
  logic clear_busy;

  always #(Period / 2.0) clk = !clk;

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  bit     stalls_on;
  int     stall_left;
  int     short_stalls;
  int     long_stalls;
  int     stall_target      = 240;
  int     stall_target_line = -1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stalls";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic         rdo_line_valid;
  logic         rdo_line_sof;
  logic [1:0]   rdo_line_frame;
  logic         rdo_line_done;
  logic         rdo_rd_en;
  logic [7:0]   rdo_rd_word;
  logic [127:0] rdo_rd_data;
  logic         rdo_rd_data_valid;
  logic         rdo_clr_en;
  logic [7:0]   rdo_clr_word;
  logic [23:0]  param_background;
  logic [127:0] param_weights;
  logic         fill_valid;
  logic         fill_ready;
  logic [95:0]  fill_data;
  logic         fill_sof;
  logic         fill_eol;
  logic [1:0]   fill_frame;
  logic         sv_valid;
  logic         sv_ready;
  logic [95:0]  sv_data;
  logic         sv_sof;
  logic         sv_eol;
  logic [1:0]   sv_frame;

  dibr_holefill u_holefill (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .clear_busy        (clear_busy),
    .rdo_line_valid    (rdo_line_valid),
    .rdo_line_sof      (rdo_line_sof),
    .rdo_line_frame    (rdo_line_frame),
    .rdo_line_done     (rdo_line_done),
    .rdo_rd_en         (rdo_rd_en),
    .rdo_rd_word       (rdo_rd_word),
    .rdo_rd_data       (rdo_rd_data),
    .rdo_rd_data_valid (rdo_rd_data_valid),
    .rdo_clr_en        (rdo_clr_en),
    .rdo_clr_word      (rdo_clr_word),
    .param_background  (param_background),
    .param_weights     (param_weights),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_sof          (fill_sof),
    .fill_eol          (fill_eol),
    .fill_frame        (fill_frame)
  );

  dibr_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .fill_sof   (fill_sof),
    .fill_eol   (fill_eol),
    .fill_frame (fill_frame),
    .sv_valid   (sv_valid),
    .sv_ready   (sv_ready),
    .sv_data    (sv_data),
    .sv_sof     (sv_sof),
    .sv_eol     (sv_eol),
    .sv_frame   (sv_frame)
  );

  // ---------------------------------------------------------------------------
  // Lines and frame parameters
  // ---------------------------------------------------------------------------

  int          line_count;
  int          frame_count;
  logic [7:0]  line_depth    [LineLimit][Width];
  logic [23:0] line_color    [LineLimit][Width];
  logic [23:0] line_expected [LineLimit][Width];
  int          line_frame    [LineLimit];
  bit          line_sof      [LineLimit];
  bit          line_frame_end[LineLimit];
  logic [23:0] frame_background [FrameLimit];
  logic [7:0]  frame_weight     [FrameLimit][16];

  function automatic logic [23:0] random_color();
    return 24'($urandom);
  endfunction

  function automatic logic [7:0] random_depth();
    return 8'($urandom_range(255, 1));
  endfunction

  // Runs of present pixels and holes of the given lengths
  task automatic fill_runs(int line, int first, int last, int present_max, int hole_max);
    int column;
    column = first;
    while (column <= last) begin
      int run;
      run = $urandom_range(present_max, 1);
      for (int i = 0; i < run && column <= last; i++) begin
        line_depth[line][column] = random_depth();
        column++;
      end
      run = $urandom_range(hole_max, 0);
      for (int i = 0; i < run && column <= last; i++) begin
        line_depth[line][column] = 8'd0;
        column++;
      end
    end
  endtask

  task automatic make_line(int line, int kind);
    for (int column = 0; column < Width; column++) begin
      line_color[line][column] = random_color();
      line_depth[line][column] = 8'd0;
    end

    case (kind)
      // Holes at both line edges
      0: begin
        int left_hole;
        int right_hole;
        left_hole  = $urandom_range(12, 1);
        right_hole = $urandom_range(12, 1);
        fill_runs(line, left_hole, Width - 1 - right_hole, 30, 8);
      end

      // A 20-pixel hole between background at depth 40 and foreground at 200
      1: begin
        int hole;
        hole = $urandom_range(900, 100);
        for (int column = 0; column < Width; column++) begin
          if (column < hole) begin
            line_depth[line][column] = 8'd40;
          end else if (column >= hole + 20) begin
            line_depth[line][column] = 8'd200;
          end
        end
      end

      // The same edge the other way round
      2: begin
        int hole;
        hole = $urandom_range(900, 100);
        for (int column = 0; column < Width; column++) begin
          if (column < hole) begin
            line_depth[line][column] = 8'd200;
          end else if (column >= hole + 20) begin
            line_depth[line][column] = 8'd40;
          end
        end
      end

      // All empty
      3: begin
      end

      // Depth 255 with short holes
      4: begin
        for (int column = 0; column < Width; column++) begin
          line_depth[line][column] = ($urandom_range(3, 0) == 0) ? 8'd0 : 8'd255;
        end
      end

      // Isolated pixels in long holes
      5: begin
        for (int column = 0; column < Width; column++) begin
          if ($urandom_range(15, 0) == 0) begin
            line_depth[line][column] = random_depth();
          end
        end
      end

      // Dense with single-pixel holes
      6: begin
        fill_runs(line, 0, Width - 1, 12, 1);
      end

      // Random runs
      default: begin
        fill_runs(line, 0, Width - 1, 40, 30);
      end
    endcase
  endtask

  task automatic make_frame_parameters(int frame);
    frame_background[frame] = random_color();
    for (int bin = 0; bin < 16; bin++) begin
      case (frame % 5)
        0: frame_weight[frame][bin] = 8'(255 - 16 * bin);
        1: frame_weight[frame][bin] = 8'd0;
        2: frame_weight[frame][bin] = ($urandom_range(3, 0) == 0) ? 8'd0 : 8'($urandom_range(255, 1));
        3: frame_weight[frame][bin] = (bin < 8) ? 8'd0 : 8'($urandom_range(255, 0));
        default: frame_weight[frame][bin] = 8'($urandom_range(255, 0));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hole-fill model
  // ---------------------------------------------------------------------------

  task automatic model_line(int line, int frame);
    int carry_depth;
    int carry_color;
    carry_depth = 0;
    carry_color = int'(frame_background[frame]);

    for (int i = 0; i < Width; i++) begin
      if (line_depth[line][i] != 0) begin
        line_expected[line][i] = line_color[line][i];
      end else begin
        int tap_depth [6];
        int tap_color [6];
        int tap_count;
        int weight_sum;
        int numerator [3];

        tap_count = 0;
        for (int k = 1; k <= 3; k++) begin
          int j;
          j = i - k;
          if (j >= 0 && line_depth[line][j] != 0) begin
            tap_depth[tap_count] = int'(line_depth[line][j]);
            tap_color[tap_count] = int'(line_color[line][j]);
          end else begin
            tap_depth[tap_count] = carry_depth;
            tap_color[tap_count] = carry_color;
          end
          tap_count++;
        end
        for (int k = 1; k <= 3; k++) begin
          int j;
          j = i + k;
          if (j <= Width - 1 && line_depth[line][j] != 0) begin
            tap_depth[tap_count] = int'(line_depth[line][j]);
            tap_color[tap_count] = int'(line_color[line][j]);
            tap_count++;
          end
        end

        weight_sum = 0;
        numerator  = '{0, 0, 0};
        for (int t = 0; t < tap_count; t++) begin
          int weight;
          weight = int'(frame_weight[frame][tap_depth[t] >> 4]);
          weight_sum += weight;
          for (int channel = 0; channel < 3; channel++) begin
            numerator[channel] += weight * ((tap_color[t] >> (8 * channel)) & 255);
          end
        end

        if (weight_sum == 0) begin
          line_expected[line][i] = 24'(carry_color);
        end else begin
          for (int channel = 0; channel < 3; channel++) begin
            line_expected[line][i][8*channel +: 8] = 8'((numerator[channel] + weight_sum / 2) / weight_sum);
          end
        end
      end

      if (line_depth[line][i] != 0) begin
        carry_depth = int'(line_depth[line][i]);
        carry_color = int'(line_color[line][i]);
      end
    end
  endtask

  // Frames of three or four lines, each frame with its own parameters
  task automatic build_lines(int frames);
    int kind;
    kind = 0;
    line_count  = 0;
    frame_count = frames;
    for (int frame = 0; frame < frames; frame++) begin
      int lines;
      make_frame_parameters(frame);
      lines = (test_name == "frames") ? 2 : 3 + frame % 2;
      for (int k = 0; k < lines; k++) begin
        make_line(line_count, kind % 9);
        line_frame[line_count]     = frame;
        line_sof[line_count]       = (k == 0);
        line_frame_end[line_count] = (k == lines - 1);
        model_line(line_count, frame);
        kind++;
        line_count++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Splat readout port model
  // ---------------------------------------------------------------------------

  // Two z-buffer sets that alternate by line, read with a latency of three
  // cycles and cleared by the unit behind its reads.
  logic [31:0] zbuffer [2][Width];
  int          present_line;
  int          shown_line;
  bit          shown_set;
  bit          next_set;
  int          line_gap;
  bit          stage1_valid;
  bit          stage1_set;
  logic [7:0]  stage1_word;
  bit          stage2_valid;
  logic [127:0] stage2_data;
  bit          clear1_valid;
  bit          clear1_set;
  logic [7:0]  clear1_word;
  longint      read_cycle  [256];
  longint      first_read_cycle;
  int          last_read_word;
  bit          word_cleared[256];
  int          gap_limit;

  function automatic bit set_is_empty(bit set);
    for (int column = 0; column < Width; column++) begin
      if (zbuffer[set][column] != 32'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The parameters of a frame appear when the last line of the frame before
  // it is offered, well ahead of the first beat that needs them.
  task automatic show_line();
    int line;
    line = present_line;
    if (!set_is_empty(next_set)) begin
      $error("set %0d not cleared before line %0d", next_set, line);
      errors++;
    end
    for (int column = 0; column < Width; column++) begin
      zbuffer[next_set][column] = {line_depth[line][column], line_color[line][column]};
    end
    for (int word = 0; word < 256; word++) begin
      read_cycle[word]   = -1;
      word_cleared[word] = 1'b0;
    end
    if (line_frame_end[line] && line_frame[line] + 1 < frame_count) begin
      param_background <= frame_background[line_frame[line] + 1];
      for (int bin = 0; bin < 16; bin++) begin
        param_weights[8*bin +: 8] <= frame_weight[line_frame[line] + 1][bin];
      end
    end
    rdo_line_valid <= 1'b1;
    rdo_line_sof   <= line_sof[line];
    rdo_line_frame <= 2'(line_frame[line] + 1);
    shown_line   = line;
    shown_set    = next_set;
    next_set     = !next_set;
    present_line = line + 1;
  endtask

  task automatic readout_reset();
    for (int set = 0; set < 2; set++) begin
      for (int column = 0; column < Width; column++) begin
        zbuffer[set][column] = 32'd0;
      end
    end
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
    clear1_valid = 1'b0;
    next_set     = 1'b0;
    line_gap     = 0;
  endtask

  bit gap_seeded;

  always @(posedge clk) begin
    if (!gap_seeded) begin
      void'($urandom(seed + 2000));
      gap_seeded = 1'b1;
    end
    if (rst_n) begin
      // Read data three cycles after the request
      rdo_rd_data_valid <= stage2_valid;
      if (stage2_valid) begin
        rdo_rd_data <= stage2_data;
      end
      stage2_valid = stage1_valid;
      if (stage1_valid) begin
        for (int bank = 0; bank < 4; bank++) begin
          stage2_data[32*bank +: 32] = zbuffer[stage1_set][4*stage1_word + bank];
        end
      end
      if (clear1_valid) begin
        for (int bank = 0; bank < 4; bank++) begin
          zbuffer[clear1_set][4*clear1_word + bank] = 32'd0;
        end
      end

      // Port rules
      if (rdo_rd_en) begin
        if (!rdo_line_valid || clear_busy) begin
          $error("read of word %0d with no line offered", rdo_rd_word);
          errors++;
        end else if (read_cycle[rdo_rd_word] >= 0) begin
          $error("word %0d read twice in line %0d", rdo_rd_word, shown_line);
          errors++;
        end
        read_cycle[rdo_rd_word] = cycle;
        last_read_word          = int'(rdo_rd_word);
        if (first_read_cycle < 0) begin
          first_read_cycle = cycle;
        end
      end
      if (rdo_clr_en) begin
        if (read_cycle[rdo_clr_word] < 0 || cycle - read_cycle[rdo_clr_word] < 2) begin
          $error("word %0d cleared %0d cycles after its read", rdo_clr_word, cycle - read_cycle[rdo_clr_word]);
          errors++;
        end
        word_cleared[rdo_clr_word] = 1'b1;
      end
      stage1_valid = rdo_rd_en;
      stage1_word  = rdo_rd_word;
      stage1_set   = shown_set;
      clear1_valid = rdo_clr_en;
      clear1_word  = rdo_clr_word;
      clear1_set   = shown_set;

      // Line hand-over
      if (rdo_line_done) begin
        if (!rdo_line_valid) begin
          $error("done with no line offered");
          errors++;
        end
        for (int word = 0; word < 256; word++) begin
          if (!word_cleared[word]) begin
            $error("done before word %0d of line %0d was cleared", word, shown_line);
            errors++;
            break;
          end
        end
        rdo_line_valid <= 1'b0;
        line_gap = (stalls_on && present_line % 2 == 1) ? 40 : $urandom_range(gap_limit, 0);
        if (line_gap == 0 && present_line < line_count) begin
          show_line();
        end
      end else if (!rdo_line_valid && !clear_busy && present_line < line_count) begin
        if (line_gap == 0) begin
          show_line();
        end else begin
          line_gap--;
        end
      end
    end else begin
      rdo_line_valid    <= 1'b0;
      rdo_rd_data_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // East port check
  // ---------------------------------------------------------------------------

  int          expect_line;
  int          expect_beat;
  int          beats_seen;
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  bit          was_stalled;
  logic [99:0] stalled_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (was_stalled && (!sv_valid || {sv_sof, sv_eol, sv_frame, sv_data} !== stalled_beat)) begin
        $error("east beat changed while stalled at line %0d beat %0d", expect_line, expect_beat);
        errors++;
      end
      was_stalled  = sv_valid && !sv_ready;
      stalled_beat = {sv_sof, sv_eol, sv_frame, sv_data};

      if ($isunknown({sv_valid, sv_sof, sv_eol, sv_frame, fill_ready, rdo_rd_en, rdo_clr_en, rdo_line_done})) begin
        $error("control output unknown after reset");
        errors++;
      end

      if (sv_valid && clear_busy) begin
        $error("sv_valid during the initial clear");
        errors++;
      end

      if (sv_valid && sv_ready) begin
        if (expect_line >= line_count) begin
          $error("beat beyond the last line");
          errors++;
        end else begin
          logic [95:0] expected_data;
          for (int lane = 0; lane < 4; lane++) begin
            expected_data[24*lane +: 24] = line_expected[expect_line][4*expect_beat + lane];
          end
          if (sv_data !== expected_data
              || sv_sof !== (line_sof[expect_line] && expect_beat == 0)
              || sv_eol !== (expect_beat == 255)
              || sv_frame !== 2'(line_frame[expect_line] + 1)) begin
            $error("line %0d beat %0d: got %h sof %b eol %b frame %0d, expected %h", expect_line, expect_beat,
                   sv_data, sv_sof, sv_eol, sv_frame, expected_data);
            errors++;
          end
        end
        if (beats_seen == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_seen++;
        expect_beat++;
        if (expect_beat == 256) begin
          expect_beat = 0;
          expect_line++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // East stalls
  // ---------------------------------------------------------------------------

  // Each process draws from its own generator, so each is seeded here.
  bit stall_seeded;

  always @(negedge clk) begin
    if (!stall_seeded) begin
      void'($urandom(seed + 1000));
      stall_seeded = 1'b1;
    end
    if (!stalls_on) begin
      sv_ready <= 1'b1;
    end else if (stall_left > 0) begin
      sv_ready <= 1'b0;
      stall_left--;
    end else begin
      sv_ready <= 1'b1;
      // A stall that begins as the last words of a line are read stops the
      // filter with the line end at each place in it. Odd lines follow a gap
      // and get no random stalls, so the filter is not full at that point.
      if (last_read_word == stall_target && shown_line != stall_target_line) begin
        stall_left        = $urandom_range(120, 40);
        stall_target_line = shown_line;
        stall_target      = $urandom_range(255, 232);
        long_stalls++;
      end else if (shown_line % 2 == 0) begin
        if ($urandom_range(999, 0) < 3) begin
          stall_left = $urandom_range(400, 20);
          long_stalls++;
        end else if ($urandom_range(99, 0) < 12) begin
          stall_left = $urandom_range(3, 1);
          short_stalls++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic core_reset_start();
    rst_n       = 1'b0;
    clear_busy  = 1'b1;
    was_stalled = 1'b0;
    #0.1;
    if (sv_valid || fill_ready || rdo_rd_en || rdo_clr_en || rdo_line_done) begin
      $error("outputs active in reset");
      errors++;
    end
    readout_reset();
  endtask

  // The splat engine clears its sets for 256 cycles after a core reset.
  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (256) @(posedge clk);
    @(negedge clk);
    clear_busy = 1'b0;
  endtask

  task automatic wait_for_lines(longint limit);
    longint start;
    start = cycle;
    while (expect_line < line_count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("timeout at line %0d beat %0d", expect_line, expect_beat);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    expect_line      = 0;
    expect_beat      = 0;
    beats_seen       = 0;
    first_read_cycle = -1;
    was_stalled      = 1'b0;
    stall_left       = 0;
    short_stalls     = 0;
    long_stalls      = 0;
    present_line     = 0;
    shown_line       = 0;
    shown_set        = 1'b0;
    sv_ready         = 1'b0;
    rdo_rd_data      = '0;
    rdo_line_sof     = 1'b0;
    rdo_line_frame   = '0;
    #1;
    // The frames test packs two-line frames back to back at full rate, so the
    // parameters change between adjacent beats of the filter.
    stalls_on = (test_name != "rate") && (test_name != "frames");
    gap_limit = stalls_on ? 6 : 0;

    if (test_name == "rate") begin
      build_lines(4);
    end else if (test_name == "frames") begin
      build_lines(FrameLimit);
    end else begin
      build_lines(10);
    end
    param_background = frame_background[0];
    for (int bin = 0; bin < 16; bin++) begin
      param_weights[8*bin +: 8] = frame_weight[0][bin];
    end

    core_reset_start();
    repeat (3) @(posedge clk);
    core_reset_end();

    if (test_name == "reset") begin
      // A core reset in mid-line drops the frame in flight. The check restarts
      // at the next frame, offered in the first cycle after the clear.
      int restart;
      while (expect_line < 5 || expect_beat < 100) begin
        @(posedge clk);
      end
      #2.0;
      core_reset_start();
      restart = present_line;
      while (!line_sof[restart]) begin
        restart++;
      end
      present_line = restart;
      expect_line  = restart;
      expect_beat  = 0;
      param_background = frame_background[line_frame[restart]];
      for (int bin = 0; bin < 16; bin++) begin
        param_weights[8*bin +: 8] = frame_weight[line_frame[restart]][bin];
      end
      repeat (5) @(posedge clk);
      core_reset_end();
    end

    wait_for_lines(200000);

    if (test_name == "rate") begin
      $display("FIGURE holefill_beats_per_clock %0.3f", real'(beats_seen) / real'(last_beat_cycle - first_beat_cycle + 1));
      $display("first read to first east beat: %0d cycles", first_beat_cycle - first_read_cycle);
    end
    $display("%0d lines, %0d beats checked, %0d short and %0d long stalls, %0d errors",
             line_count, beats_seen, short_stalls, long_stalls, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
