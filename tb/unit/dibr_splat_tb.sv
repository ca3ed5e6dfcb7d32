// =============================================================================
// dibr_splat_tb.sv
// Unit testbench of the splat engine against a sequential model
// =============================================================================

`timescale 1ns/1ps

module dibr_splat_tb #(
  parameter int LANES = 4
);

  localparam int  BEATS_PER_LINE = 1024 / LANES;
  localparam real PERIOD_NS      = 9.615;
  localparam int  BUFFER_SIZE    = 5;
  localparam int  RING           = 4;

  // ===========================================================================
  // Clock, reset and the unit
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic                spl_valid = 1'b0;
  logic                spl_ready;
  logic [LANES-1:0]    spl_lane_valid = '0;
  logic [10*LANES-1:0] spl_column = '0;
  logic [8*LANES-1:0]  spl_depth = '0;
  logic [24*LANES-1:0] spl_color = '0;
  logic                spl_sof = 1'b0;
  logic                spl_eol = 1'b0;
  logic [1:0]          spl_frame = 2'd0;

  logic                rdo_line_valid;
  logic                rdo_line_sof;
  logic [1:0]          rdo_line_frame;
  logic                rdo_line_done = 1'b0;
  logic                rdo_rd_en = 1'b0;
  logic [7:0]          rdo_rd_word = 8'd0;
  logic [127:0]        rdo_rd_data;
  logic                rdo_rd_data_valid;
  logic                rdo_clr_en = 1'b0;
  logic [7:0]          rdo_clr_word = 8'd0;
  logic                clear_busy;

  dibr_splat #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .spl_valid         (spl_valid),
    .spl_ready         (spl_ready),
    .spl_lane_valid    (spl_lane_valid),
    .spl_column        (spl_column),
    .spl_depth         (spl_depth),
    .spl_color         (spl_color),
    .spl_sof           (spl_sof),
    .spl_eol           (spl_eol),
    .spl_frame         (spl_frame),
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
    .clear_busy        (clear_busy)
  );

  // ===========================================================================
  // Test settings
  // ===========================================================================

  string test_name;
  int    seed;
  int    line_count;
  int    errors;
  longint cycle;

  // Source gap and readout pacing, in percent
  int source_gap_pct;
  int read_gap_pct;
  int clear_delay_max;
  int done_delay_max;
  int ready_low_pct;
  int long_stall_pct;

  // Line plan: 0 random, 1 to 8 the model cases, 9 to 13 folds and joins,
  // -1 a sloped surface
  int line_kind [$];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ===========================================================================
  // Line generation
  // ===========================================================================

  logic [LANES-1:0] plan_valid  [BEATS_PER_LINE];
  int               plan_column [BEATS_PER_LINE][LANES];
  int               plan_depth  [BEATS_PER_LINE][LANES];
  logic [23:0]      plan_color  [BEATS_PER_LINE][LANES];
  int               plan_gap;

  task automatic set_lane(input int beat, input int lane, input int column, input int depth);
    if (lane < 0 || lane >= LANES) begin
      return;
    end
    plan_valid[beat][lane]  = 1'b1;
    plan_column[beat][lane] = column;
    plan_depth[beat][lane]  = depth;
  endtask

  task automatic plan_empty();
    for (int b = 0; b < BEATS_PER_LINE; b++) begin
      plan_valid[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        plan_column[b][l] = 0;
        plan_depth[b][l]  = 0;
        plan_color[b][l]  = 24'($urandom);
      end
    end
  endtask

  // Mixed traffic: slanted surfaces, one bank, one pixel, one word, ties
  task automatic plan_random();
    int style;
    int base;
    int depth;
    int slope;
    int offset;
    plan_empty();
    style  = 0;
    base   = 0;
    depth  = 128;
    slope  = 0;
    offset = 0;
    for (int b = 0; b < BEATS_PER_LINE; b++) begin
      if (b % 16 == 0) begin
        style  = $urandom_range(6);
        base   = $urandom_range(1023);
        depth  = $urandom_range(1, 255);
        slope  = $urandom_range(102) - 51;
        offset = $urandom_range(40) - 20;
      end
      for (int l = 0; l < LANES; l++) begin
        int x;
        int column;
        x = b * LANES + l;
        case (style)
          0: column = $urandom_range(1023);
          1: column = x + offset + (x * slope) / 256;
          2: column = 4 * $urandom_range(255) + (base & 3);
          3: column = base;
          4: column = base + $urandom_range(1);
          5: column = (base & ~15) + $urandom_range(15);
          default: column = x + offset;
        endcase
        if (style == 0 || style == 2) begin
          depth = $urandom_range(1, 255);
        end else if (style >= 3 && style <= 5) begin
          depth = 100 + $urandom_range(2);
        end else begin
          depth = (depth + $urandom_range(4) - 2 + 255) % 255 + 1;
        end
        if (column >= 0 && column <= 1023 && !chance(8)) begin
          set_lane(b, l, column, depth);
        end
      end
    end
    plan_gap = source_gap_pct;
  endtask

  // Receding or approaching surface: disparity changes by slope_num /
  // slope_den pixel per pixel, rounded to the nearest column, and starts
  // again every slope_period pixels when that is set. With slope_step above
  // one the disparity moves in steps of that many columns, rounded down, as
  // at a gain of 2.0. Even lines have depth falling by one per pixel, odd
  // lines depths of 100 to 102 so that ties and nearer later pixels meet on
  // the doubled columns.
  int  slope_num;
  int  slope_den;
  int  slope_offset;
  int  slope_period;
  int  slope_step;
  real slope_min;

  task automatic plan_slope(input bit falling);
    int x;
    int shift;
    int magnitude;
    plan_empty();
    plan_gap  = 0;
    magnitude = (slope_num < 0) ? -slope_num : slope_num;
    for (int b = 0; b < BEATS_PER_LINE; b++) begin
      for (int l = 0; l < LANES; l++) begin
        int column;
        x     = b * LANES + l;
        if (slope_step > 1) begin
          shift = slope_step * ((magnitude * ((slope_period > 0) ? x % slope_period : x))
                                / (slope_den * slope_step));
        end else begin
          shift = (2 * magnitude * ((slope_period > 0) ? x % slope_period : x) + slope_den)
                  / (2 * slope_den);
        end
        column = (slope_num < 0) ? x + shift - slope_offset : x - shift + slope_offset;
        if (column >= 0 && column <= 1023) begin
          set_lane(b, l, column, falling ? 255 - (x % 200) : 100 + $urandom_range(2));
        end
      end
    end
  endtask

  // Cases found by the pipeline and handoff models
  task automatic plan_directed(input int kind);
    int c;
    plan_empty();
    plan_gap = 0;
    c = 4 * $urandom_range(200, 250) + $urandom_range(3);
    case (kind)
      // Third access three issues after the first: its read is latched with
      // the landing write, so the landed write must be forwarded.
      1: begin
        set_lane(10, 0, c, 50);
        set_lane(12, 0, c, 50);
        set_lane(12, 1, c, 50);
        set_lane(20, 0, c + 4, 60);
        set_lane(22, 0, c + 4, 50);
        set_lane(22, 1, c + 4, 70);
      end
      // Forwarding from the last write, tie and lower depth
      2: begin
        set_lane(10, 0, c, 40);
        set_lane(10, 1, c, 40);
        set_lane(12, 1, c, 40);
        set_lane(20, 0, c + 8, 41);
        set_lane(20, 1, c + 8, 40);
        set_lane(22, 1, c + 8, 39);
      end
      // Ties in consecutive beats, forwarding from the write decision
      3: begin
        for (int b = 10; b < 18; b++) begin
          set_lane(b, LANES - 1, c, 90);
        end
        for (int b = 30; b < 38; b++) begin
          set_lane(b, 0, c + 4, 90 + (b & 1));
        end
      end
      // Full queue and partial beats: every lane on one pixel, then one bank
      4: begin
        for (int b = 10; b < 30; b++) begin
          for (int l = 0; l < LANES; l++) begin
            set_lane(b, l, c, 100 + ((b + l) % 3));
          end
        end
        for (int b = 40; b < 80; b++) begin
          for (int l = 0; l < LANES; l++) begin
            set_lane(b, l, 4 * ((b * 7 + l) % 256) + (c & 3), 20 + ((b * 3 + l) % 5));
          end
        end
      end
      // A lower depth two issues behind a win must lose
      5: begin
        set_lane(10, LANES - 1, c, 200);
        set_lane(12, LANES - 1, c, 199);
        set_lane(14, LANES - 1, c, 200);
      end
      // Last beat writes word 0 of every bank, read first by an eager readout.
      // Bank conflicts slow the splat so that the readout set is free early.
      6: begin
        for (int b = 0; b < BEATS_PER_LINE - 2; b++) begin
          for (int l = 0; l < LANES; l++) begin
            set_lane(b, l, 4 * (1 + (b * LANES + l) % 255) + 1, 1 + $urandom_range(254));
          end
        end
        for (int l = 0; l < LANES; l++) begin
          set_lane(BEATS_PER_LINE - 2, l, l, 240);
          set_lane(BEATS_PER_LINE - 1, l, 3 - (l % 4), 250 - l);
        end
      end
      // Short splat work while the readout is slow
      7, 8: begin
        for (int b = 0; b < BEATS_PER_LINE; b++) begin
          set_lane(b, 0, 4 * b + 1, 1 + (b % 255));
        end
      end
      // Folds within a beat: a tie, a nearer later pixel, a whole beat on
      // one column, lanes apart around an invalid lane and around lanes of
      // another column, and a run closed by a later word of its bank
      9: begin
        set_lane(10, 0, c, 80);
        set_lane(10, 1, c, 80);
        set_lane(10, 2, c + 1, 70);
        set_lane(10, 3, c + 1, 75);
        for (int l = 0; l < LANES; l++) begin
          set_lane(12, l, c + 2, (l == 0) ? 50 : (l == 3) ? 55 : 60);
        end
        set_lane(14, 0, c + 3, 90);
        set_lane(14, 1, c + 3, 80);
        set_lane(14, 2, c + 3, 90);
        set_lane(14, 3, c + 5, 1);
        set_lane(16, 0, c + 6, 20);
        set_lane(16, 1, c + 6, 21);
        set_lane(16, 3, c + 6, 22);
        set_lane(18, 0, c + 8, 30);
        set_lane(18, 1, c + 9, 40);
        set_lane(18, 2, c + 8, 35);
        set_lane(18, 3, c + 9, 40);
        set_lane(19, 0, c + 8, 36);
        set_lane(19, 1, c + 9, 39);
        set_lane(19, 2, c + 8, 36);
        set_lane(19, 3, c + 9, 41);
        set_lane(21, 0, c + 12, 50);
        set_lane(21, 1, c + 16, 50);
        set_lane(21, 2, c + 13, 50);
        set_lane(21, 3, c + 12, 51);
        set_lane(22, 0, c + 12, 60);
        set_lane(22, 1, c + 20, 60);
      end
      // Joins of lane 0 to the queue tail: to the entry that issues in the
      // same cycle (tie, then nearer), along runs over three beats, and to a
      // tail behind two older entries
      10: begin
        set_lane(10, LANES - 1, c, 40);
        set_lane(11, 0, c, 40);
        set_lane(11, LANES - 1, c + 4, 30);
        set_lane(12, 0, c + 4, 35);
        for (int l = 0; l < LANES; l++) begin
          set_lane(13, l, c + 4, 36 + ((l * 5) % 3));
          set_lane(14, l, c + 4, 37 + ((l * 7) % 4));
          set_lane(15, l, c + 4, 39 - l);
        end
        set_lane(20, 0, c + 1, 10);
        set_lane(20, LANES - 3, c + 6, 10);
        set_lane(20, LANES - 2, c + 10, 10);
        set_lane(20, LANES - 1, c + 14, 10);
        set_lane(21, 0, c + 14, 12);
        set_lane(23, LANES - 1, c + 18, 60);
        set_lane(24, 0, c + 18, 59);
        set_lane(24, 1, c + 18, 61);
      end
      // Joins across the queue-full boundary: every lane of a beat on one
      // bank, and lane 0 of every second beat continuing the last column of
      // the beat before, so that two lanes fill the queue too
      11: begin
        for (int b = 10; b < 40; b++) begin
          for (int l = 0; l < LANES; l++) begin
            if (l == 0 && b % 2 == 1) begin
              set_lane(b, l, plan_column[b-1][LANES-1], 30 + ((b * 5) % 7));
            end else begin
              set_lane(b, l, 4 * ((b * LANES + l) % 256) + (c & 3), 30 + ((b + 3 * l) % 7));
            end
          end
        end
      end
      // A run over three beats behind a backlog: the third beat is nearer
      // than the second but not the first, so it must not replace the first.
      // The line ends on column 517, where the next line starts lower.
      12: begin
        for (int b = 10; b < 15; b++) begin
          for (int l = 0; l < LANES; l++) begin
            set_lane(b, l, 4 * (10 + b * LANES + l) + (c & 3), 20);
          end
        end
        for (int l = 0; l < LANES; l++) begin
          set_lane(15, l, c, 50);
          set_lane(16, l, c, 30);
          set_lane(17, l, c, 40);
          set_lane(18, l, c, 45);
          set_lane(BEATS_PER_LINE - 1, l, 517, 200);
        end
      end
      // Line start on the column that ended the line before, with nearer
      // pixels later
      13: begin
        for (int l = 0; l < LANES; l++) begin
          set_lane(0, l, 517, 100);
          set_lane(1, l, 517, 150);
        end
      end
      default: begin
      end
    endcase
  endtask

  // ===========================================================================
  // Source and sequential model
  // ===========================================================================

  logic [31:0] model_z  [1024];
  logic [31:0] expect_z [RING][1024];
  logic        expect_sof   [RING];
  logic [1:0]  expect_frame [RING];
  int          lines_sent;
  int          lines_read;
  int          beat_index;
  int          frame_line;
  logic [1:0]  frame_number;
  logic        source_active;
  longint      line_start;
  longint      measured_cycles;
  longint      measured_pixels;

  task automatic drive_beat();
    int b;
    b = beat_index;
    for (int l = 0; l < LANES; l++) begin
      spl_lane_valid[l]       <= plan_valid[b][l];
      spl_column[10*l +: 10]  <= 10'(plan_column[b][l]);
      spl_depth[8*l +: 8]     <= 8'(plan_depth[b][l]);
      spl_color[24*l +: 24]   <= plan_color[b][l];
    end
    spl_sof   <= (b == 0) && (frame_line == 0);
    spl_eol   <= b == BEATS_PER_LINE - 1;
    spl_frame <= frame_number;
  endtask

  task automatic start_line();
    int kind;
    kind = (lines_sent < line_kind.size()) ? line_kind[lines_sent] : 0;
    if (kind == 0) begin
      plan_random();
    end else if (kind < 0) begin
      plan_slope(lines_sent % 2 == 0);
    end else begin
      plan_directed(kind);
    end
    for (int i = 0; i < 1024; i++) begin
      model_z[i] = 32'd0;
    end
    beat_index = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n && source_active) begin
      if (spl_valid && spl_ready) begin
        if (beat_index == 0) begin
          line_start = cycle;
        end
        if (spl_eol) begin
          measured_cycles = measured_cycles + cycle - line_start + 1;
          measured_pixels = measured_pixels + LANES * BEATS_PER_LINE;
        end
        for (int l = 0; l < LANES; l++) begin
          if (spl_lane_valid[l] && (spl_depth[8*l +: 8] > model_z[spl_column[10*l +: 10]][31:24])) begin
            model_z[spl_column[10*l +: 10]] = {spl_depth[8*l +: 8], spl_color[24*l +: 24]};
          end
        end
        if (spl_eol) begin
          for (int i = 0; i < 1024; i++) begin
            expect_z[lines_sent % RING][i] = model_z[i];
          end
          expect_sof[lines_sent % RING]   = frame_line == 0;
          expect_frame[lines_sent % RING] = frame_number;
          if (lines_sent - lines_read >= RING) begin
            fail("source ran more lines ahead than two sets allow");
          end
          lines_sent++;
          if (frame_line == 2) begin
            frame_line   = 0;
            frame_number = frame_number + 2'd1;
          end else begin
            frame_line++;
          end
          if (lines_sent < line_count) begin
            start_line();
          end
        end else begin
          beat_index++;
        end
      end

      // Valid never waits for ready, and a refused beat is held
      if (spl_valid && !spl_ready) begin
        spl_valid <= 1'b1;
      end else if (lines_sent < line_count && !chance(plan_gap)) begin
        spl_valid <= 1'b1;
        drive_beat();
      end else begin
        spl_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Readout and clear agent
  // ===========================================================================

  typedef enum int { WAIT_LINE, READING, WAIT_LOW } agent_state_t;

  agent_state_t agent_state;
  int           next_read;
  int           next_clear;
  longint       read_cycle [256];
  int           clear_wait;
  int           done_wait;
  int           reads_in_flight;
  int           buffer_count;
  int           stall_left;
  int           read_index;
  longint       issue_cycle [$];
  int           issue_word  [$];
  int           line_slot;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      agent_state     <= WAIT_LINE;
      rdo_rd_en       <= 1'b0;
      rdo_clr_en      <= 1'b0;
      rdo_line_done   <= 1'b0;
      reads_in_flight = 0;
      buffer_count    = 0;
      stall_left      = 0;
    end else begin

      // Read data of the previous cycle
      if (rdo_rd_data_valid) begin
        if (issue_cycle.size() == 0) begin
          fail("read data with no read issued");
        end else begin
          longint issued;
          int     word;
          issued = issue_cycle.pop_front();
          word   = issue_word.pop_front();
          if (cycle - issued != 3) begin
            fail($sformatf("read latency %0d", cycle - issued));
          end
          for (int k = 0; k < 4; k++) begin
            if (rdo_rd_data[32*k +: 32] !== expect_z[line_slot][4*word + k]) begin
              fail($sformatf("line %0d column %0d read %h expected %h", lines_read, 4*word + k,
                             rdo_rd_data[32*k +: 32], expect_z[line_slot][4*word + k]));
            end
          end
        end
        reads_in_flight = reads_in_flight - 1;
        buffer_count    = buffer_count + 1;
        if (buffer_count > BUFFER_SIZE) begin
          fail("read buffer overflow");
        end
      end

      // Output drain with stalls
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
      end else if (chance(long_stall_pct)) begin
        stall_left = $urandom_range(3, 40);
      end else if (buffer_count > 0 && !chance(ready_low_pct)) begin
        buffer_count = buffer_count - 1;
      end

      rdo_rd_en     <= 1'b0;
      rdo_clr_en    <= 1'b0;
      rdo_line_done <= 1'b0;

      case (agent_state)
        WAIT_LINE: begin
          if (rdo_line_valid) begin
            line_slot = lines_read % RING;
            if (lines_read >= lines_sent) begin
              fail("line valid before the line was sent");
            end
            if (rdo_line_sof !== expect_sof[line_slot] || rdo_line_frame !== expect_frame[line_slot]) begin
              fail($sformatf("line %0d sof %0b frame %0d", lines_read, rdo_line_sof, rdo_line_frame));
            end
            next_read   <= 0;
            next_clear  <= 0;
            clear_wait  <= $urandom_range(clear_delay_max);
            done_wait   <= $urandom_range(done_delay_max);
            agent_state <= READING;
            if (reads_in_flight + buffer_count < BUFFER_SIZE && !chance(read_gap_pct)) begin
              rdo_rd_en   <= 1'b1;
              rdo_rd_word <= 8'd0;
              read_cycle[0] = cycle + 1;
              issue_cycle.push_back(cycle + 1);
              issue_word.push_back(0);
              reads_in_flight = reads_in_flight + 1;
              next_read <= 1;
            end
          end
        end

        READING: begin
          if (!rdo_line_valid) begin
            fail("line valid fell during the readout");
          end
          if (next_read < 256 && reads_in_flight + buffer_count < BUFFER_SIZE && !chance(read_gap_pct)) begin
            rdo_rd_en   <= 1'b1;
            rdo_rd_word <= 8'(next_read);
            read_cycle[next_read] = cycle + 1;
            issue_cycle.push_back(cycle + 1);
            issue_word.push_back(next_read);
            reads_in_flight = reads_in_flight + 1;
            next_read <= next_read + 1;
          end

          // A word is cleared two cycles after its read at the earliest
          if (next_clear < 256 && next_clear < next_read && cycle + 1 >= read_cycle[next_clear] + 2) begin
            if (clear_wait > 0) begin
              clear_wait <= clear_wait - 1;
            end else begin
              rdo_clr_en   <= 1'b1;
              rdo_clr_word <= 8'(next_clear);
              next_clear   <= next_clear + 1;
              clear_wait   <= $urandom_range(clear_delay_max);
              if (next_clear == 255 && done_wait == 0) begin
                rdo_line_done <= 1'b1;
                agent_state   <= WAIT_LOW;
              end
            end
          end else if (next_clear == 256) begin
            if (done_wait > 1) begin
              done_wait <= done_wait - 1;
            end else begin
              rdo_line_done <= 1'b1;
              agent_state   <= WAIT_LOW;
            end
          end
        end

        default: begin
          if (rdo_line_done) begin
            lines_read = lines_read + 1;
          end else begin
            if (rdo_line_valid) begin
              fail("line valid still high in the cycle after done");
            end
            agent_state <= WAIT_LINE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Fold and join events
  // ===========================================================================

  int folds;
  int folds_apart;
  int joins_head;
  int joins_tail;
  int joins_full;
  int joins_lost;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.push && (dut.folded != '0)) begin
        folds <= folds + 1;
      end
      for (int l = 1; l < LANES; l++) begin
        if (dut.push && dut.folded[l] && !dut.same_column[l][l-1]) begin
          folds_apart <= folds_apart + 1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_events
    always @(posedge clk) begin
      if (rst_n && dut.g_bank[k].u_bank.merge) begin
        if (!dut.g_bank[k].u_bank.lane_win) begin
          joins_lost <= joins_lost + 1;
        end else if (dut.g_bank[k].u_bank.count_q == 3'd1) begin
          joins_head <= joins_head + 1;
        end else if (dut.g_bank[k].u_bank.count_q == 3'd4) begin
          joins_full <= joins_full + 1;
        end else begin
          joins_tail <= joins_tail + 1;
        end
      end
    end
  end

  // The directed cases must reach every kind of fold and join. Two lanes
  // are always neighbours, so a fold of lanes apart needs three or more.
  task automatic check_merges();
    $display("FIGURE folds %0d apart %0d joins head %0d tail %0d full %0d lost %0d",
             folds, folds_apart, joins_head, joins_tail, joins_full, joins_lost);
    if (test_name == "directed") begin
      if (folds == 0 || joins_head == 0 || joins_tail == 0 || joins_full == 0 || joins_lost == 0) begin
        fail("a kind of fold or join was never reached");
      end
      if (LANES > 2 && folds_apart == 0) begin
        fail("no fold of lanes apart was reached");
      end
    end
  endtask

  // ===========================================================================
  // Reset, initial clear and test sequence
  // ===========================================================================

  int clear_cycles;

  always @(posedge clk) begin
    if (rst_n && clear_busy) begin
      clear_cycles <= clear_cycles + 1;
      if (spl_ready) begin
        fail("spl_ready high during the initial clear");
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    cycle           = 0;
    errors          = 0;
    measured_cycles = 0;
    measured_pixels = 0;
    lines_sent      = 0;
    lines_read      = 0;
    frame_line      = 0;
    frame_number    = 2'd1;
    source_active   = 1'b0;
    clear_cycles    = 0;
    folds           = 0;
    folds_apart     = 0;
    joins_head      = 0;
    joins_tail      = 0;
    joins_full      = 0;
    joins_lost      = 0;
    source_gap_pct  = 10;
    read_gap_pct    = 10;
    clear_delay_max = 2;
    done_delay_max  = 3;
    ready_low_pct   = 20;
    long_stall_pct  = 1;
    line_count      = 24;

    case (test_name)
      "directed": begin
        line_kind = '{1, 2, 3, 4, 5, 6, 6, 7, 8, 1, 4, 9, 10, 11, 12, 13, 9, 10, 11, 12, 13, 0, 0};
        line_count      = line_kind.size();
        read_gap_pct    = 0;
        clear_delay_max = 0;
        done_delay_max  = 0;
        ready_low_pct   = 0;
        long_stall_pct  = 0;
      end
      "stalls": begin
        line_count      = 16;
        read_gap_pct    = 40;
        clear_delay_max = 6;
        done_delay_max  = 8;
        ready_low_pct   = 60;
        long_stall_pct  = 4;
        source_gap_pct  = 30;
      end
      // A sloped surface on every line, with the readout never in the way
      "slope": begin
        line_count = 8;
        line_kind  = '{-1, -1, -1, -1, -1, -1, -1, -1};
        if (!$value$plusargs("slope_num=%d", slope_num)) begin
          slope_num = 1;
        end
        if (!$value$plusargs("slope_den=%d", slope_den)) begin
          slope_den = 5;
        end
        if (!$value$plusargs("slope_period=%d", slope_period)) begin
          slope_period = 0;
        end
        if (!$value$plusargs("slope_step=%d", slope_step)) begin
          slope_step = 1;
        end
        if (!$value$plusargs("slope_min=%f", slope_min)) begin
          slope_min = 0.0;
        end
        if (!$value$plusargs("slope_offset=%d", slope_offset)) begin
          slope_offset = (slope_num < 0) ? 0 : 40;
        end
        read_gap_pct    = 0;
        clear_delay_max = 0;
        done_delay_max  = 0;
        ready_low_pct   = 0;
        long_stall_pct  = 0;
      end
      "fast": begin
        source_gap_pct  = 0;
        read_gap_pct    = 0;
        clear_delay_max = 0;
        done_delay_max  = 0;
        ready_low_pct   = 0;
        long_stall_pct  = 0;
      end
      default: begin
      end
    endcase

    // Directed case 8 pairs a slow readout with a quick splat
    if (test_name == "directed" && line_kind.size() > 7) begin
      fork
        begin
          wait (lines_read == 7);
          read_gap_pct   = 50;
          ready_low_pct  = 70;
          long_stall_pct = 5;
        end
      join_none
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    start_line();
    source_active = 1'b1;

    wait (lines_read == line_count || errors > 20);
    repeat (10) @(posedge clk);

    if (clear_cycles != 256) begin
      fail($sformatf("initial clear took %0d cycles", clear_cycles));
    end
    check_merges();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE pixels_per_clock %0.3f", real'(measured_pixels) / real'(measured_cycles));
    if (test_name == "slope" && real'(measured_pixels) < slope_min * real'(measured_cycles)) begin
      fail($sformatf("slope rate below %0.2f pixels per clock", slope_min));
    end
    $display("lines %0d read %0d errors %0d", lines_sent, lines_read, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 400000);
    $display("BENCH FAIL watchdog at cycle %0d, lines sent %0d read %0d", cycle, lines_sent, lines_read);
    $finish;
  end

endmodule
