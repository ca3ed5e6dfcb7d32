// =============================================================================
// dibr_tb.sv
// Self-checking top-level testbench of the interpolator
// =============================================================================

`timescale 1ns/1ps

module dibr_tb;
  import dibr_model_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam bit [5:0] STATION         = 6'h05;
  localparam int       CLEAR_CYCLES    = 256;
  localparam int       MAX_FRAMES      = 64;
  localparam int       HANG_CYCLES     = 40000;
  localparam int       MAX_ERRORS      = 8;
  localparam int       TAIL_HOLD       = 4000;
  localparam real      RING_PERIOD_NS  = 50.0;
  localparam real      DRIVE_DELAY_NS  = 1.0;
  localparam real      CHANGE_DELAY_NS = 2.0;
  localparam real      OUTPUT_DELAY_NS = 0.0;
  localparam real      RECEDING_GOAL   = 2.8;

  // Receding surfaces with 0 < g < 2 run at the peak less the line swap
  // drain and window fill losses, 4 x (1 - 0.030 - 0.004) = 3.86
  localparam real      PEAK_RATE       = 4.0;
  localparam real      SWAP_LOSS       = 0.030;
  localparam real      FILL_LOSS       = 0.004;
  localparam real      RECEDING_FULL   = PEAK_RATE * (1.0 - SWAP_LOSS - FILL_LOSS);

  // Rising edges of its own clock at which a domain still acts after its
  // reset pin falls, 0 where the reset asserts at once
  localparam int       CORE_ASSERT_EDGES  = 1;
  localparam int       RING_ASSERT_EDGES  = 1;
  localparam real      BOTH_RESETS_MIN_NS = 2.0 * RING_PERIOD_NS;

  localparam int UP    = 0;
  localparam int DEPTH = 1;
  localparam int VEC   = 2;

  localparam int STATE_NONE    = 0;
  localparam int STATE_START   = 1;
  localparam int STATE_STARTED = 2;
  localparam int STATE_LOST    = 3;

  string  test_name = "workload";
  int     seed = 1;
  int     rounds = 1;
  real    core_period_ns = 9.615;
  longint cycle_limit = 400000;
  bit     settings_ready = 1'b0;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;

  logic [95:0] up_data = '0;
  logic        up_sof = 1'b0;
  logic        up_eol = 1'b0;
  logic        up_valid = 1'b0;
  logic [1:0]  up_frame = 2'd0;
  logic        up_ready;

  logic [63:0] fab_depth_data = '0;
  logic        fab_depth_sof = 1'b0;
  logic        fab_depth_valid = 1'b0;
  logic [1:0]  fab_depth_frame = 2'd0;
  logic        fab_depth_ready;

  logic [31:0] fab_vec_data = '0;
  logic        fab_vec_sof = 1'b0;
  logic        fab_vec_valid = 1'b0;
  logic [1:0]  fab_vec_frame = 2'd0;
  logic        fab_vec_ready;

  logic [95:0] sv_data;
  logic        sv_sof;
  logic        sv_eol;
  logic        sv_valid;
  logic [1:0]  sv_frame;
  logic        sv_ready = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dibr dut (
    .up_data         (up_data),
    .up_sof          (up_sof),
    .up_eol          (up_eol),
    .up_valid        (up_valid),
    .up_frame        (up_frame),
    .up_ready        (up_ready),
    .fab_depth_data  (fab_depth_data),
    .fab_depth_sof   (fab_depth_sof),
    .fab_depth_valid (fab_depth_valid),
    .fab_depth_frame (fab_depth_frame),
    .fab_depth_ready (fab_depth_ready),
    .fab_vec_data    (fab_vec_data),
    .fab_vec_sof     (fab_vec_sof),
    .fab_vec_valid   (fab_vec_valid),
    .fab_vec_frame   (fab_vec_frame),
    .fab_vec_ready   (fab_vec_ready),
    .sv_data         (sv_data),
    .sv_sof          (sv_sof),
    .sv_eol          (sv_eol),
    .sv_valid        (sv_valid),
    .sv_frame        (sv_frame),
    .sv_ready        (sv_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  longint cycle = 0;

  initial begin
    wait (settings_ready);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (settings_ready);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Output timing
  // ===========================================================================

  // Every output may change only at a rising edge of its own clock, plus the
  // clock-to-output time of a flop, which is zero in this simulation.
  bit      edge_checking = 1'b0;
  realtime core_edge_ns = 0.0;
  realtime ring_edge_ns = 0.0;
  int      core_off_edge = 0;
  int      ring_off_edge = 0;
  int      core_changes = 0;
  int      ring_changes = 0;

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_ns = $realtime;
  end

  function automatic void off_edge(ref int count, input string port, input realtime edge_ns);
    count++;
    if (count <= 3) begin
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after its clock edge (core_rst_n %b ring_rst_n %b)", port,
                     $realtime, $realtime - edge_ns, core_rst_n, ring_rst_n));
    end else begin
      errors++;
    end
  endfunction

  always @(up_ready or fab_depth_ready or fab_vec_ready) begin
    if (edge_checking) begin
      core_changes++;
      if ($realtime - core_edge_ns > OUTPUT_DELAY_NS) begin
        off_edge(core_off_edge, $sformatf("a ready (up %b depth %b vec %b)", up_ready, fab_depth_ready,
                                          fab_vec_ready), core_edge_ns);
      end
    end
  end

  always @(sv_valid or sv_data or sv_sof or sv_eol or sv_frame) begin
    if (edge_checking) begin
      core_changes++;
      if ($realtime - core_edge_ns > OUTPUT_DELAY_NS) begin
        off_edge(core_off_edge, $sformatf("the east port (sv_valid %b)", sv_valid), core_edge_ns);
      end
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (edge_checking) begin
      ring_changes++;
      if ($realtime - ring_edge_ns > OUTPUT_DELAY_NS) begin
        off_edge(ring_off_edge, $sformatf("the ring output (ring_out_valid %b)", ring_out_valid), ring_edge_ns);
      end
    end
  end

  // ===========================================================================
  // Frames and their schedules
  // ===========================================================================

  class expected_frame;
    dibr_frame frame;
    params_t   candidates [$];
    bit        inherit;
    bit        optional;
  endclass

  dibr_view_tracker tracker;

  expected_frame expected_frames [$];

  bit        out_active = 1'b0;
  dibr_frame out_frame;
  params_t   out_candidates [$];
  bit        out_live [$];
  int        out_beat = 0;
  params_t   last_winner;
  bit [23:0] expected_pixels [2 * STRIPE_WIDTH];
  bit [23:0] line_buffer [STRIPE_WIDTH];
  longint    beats_checked = 0;
  int        lines_checked = 0;
  int        frames_checked = 0;
  longint    last_progress_cycle = 0;

  function automatic void drop_expected();
    expected_frames.delete();
    out_active = 1'b0;
  endfunction

  dibr_frame up_frames [$];
  dibr_frame depth_frames [$];
  dibr_frame vec_frames [$];
  dibr_frame frame_of [MAX_FRAMES];

  int     next_frame_id = 0;
  int     send_index [3];
  int     beat_index [3];
  bit     presenting [3];
  int     gap_left [3];
  int     align_index [3];
  int     gap_percent [3];
  int     long_gap_permille [3];
  int     valid_percent [3];
  bit     early_reported [3];
  int     feed_lines = 0;
  longint present_cycle [MAX_FRAMES][3];
  bit     presented [MAX_FRAMES][3];
  int     start_state [MAX_FRAMES];
  bit     inject_errors [MAX_FRAMES];
  bit     hold_tail [MAX_FRAMES];

  int     ready_drop_percent = 0;
  int     ready_long_permille = 0;
  int     ready_drop_left = 0;
  longint quiet_streams_until = 0;

  function automatic dibr_frame scheduled(int stream, int index);
    if (stream == UP) begin
      return up_frames[index];
    end
    if (stream == DEPTH) begin
      return depth_frames[index];
    end
    return vec_frames[index];
  endfunction

  function automatic int schedule_size(int stream);
    if (stream == UP) begin
      return up_frames.size();
    end
    if (stream == DEPTH) begin
      return depth_frames.size();
    end
    return vec_frames.size();
  endfunction

  function automatic int schedule_position(int stream, dibr_frame frame);
    for (int i = 0; i < schedule_size(stream); i++) begin
      if (scheduled(stream, i) == frame) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int frame_beats(int stream, dibr_frame frame);
    if (stream == UP) begin
      return STRIPES * frame.lines * LINE_BEATS;
    end
    if (stream == DEPTH) begin
      return STRIPES * frame.rows * 2 * ROW_BEATS;
    end
    return STRIPES * frame.block_rows * BLOCK_COLUMNS;
  endfunction

  // Streams that have taken the sof beat of a frame, as a mask
  function automatic bit [2:0] sof_taken(dibr_frame frame);
    bit [2:0] taken;
    int       position;
    taken = 3'b000;
    for (int s = 0; s < 3; s++) begin
      position = schedule_position(s, frame);
      if (position >= 0 && (send_index[s] > position || (send_index[s] == position && beat_index[s] > 0))) begin
        taken[s] = 1'b1;
      end
    end
    return taken;
  endfunction

  function automatic int beats_taken(int stream, dibr_frame frame);
    int position;
    position = schedule_position(stream, frame);
    if (position < 0 || send_index[stream] < position) begin
      return 0;
    end
    if (send_index[stream] > position) begin
      return frame_beats(stream, frame);
    end
    return beat_index[stream];
  endfunction

  // Predicts which held frames start and which are discarded
  function automatic void run_aligner();
    dibr_frame up_head;
    dibr_frame depth_head;
    dibr_frame vec_head;
    bit [2:0]  drop;
    while (align_index[UP] < up_frames.size() &&
           align_index[DEPTH] < depth_frames.size() &&
           align_index[VEC] < vec_frames.size()) begin
      up_head    = up_frames[align_index[UP]];
      depth_head = depth_frames[align_index[DEPTH]];
      vec_head   = vec_frames[align_index[VEC]];
      drop = frame_discards(up_head.number, depth_head.number, vec_head.number);
      if (drop == 3'b000) begin
        if (up_head != depth_head || up_head != vec_head) begin
          fail("testbench schedules pair different frames");
        end
        start_state[up_head.id] = STATE_START;
        for (int s = 0; s < 3; s++) begin
          align_index[s]++;
        end
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (drop[s]) begin
            align_index[s]++;
          end
        end
      end
    end
  endfunction

  function automatic void send_frame(dibr_frame frame, bit to_up, bit to_depth, bit to_vec);
    if (to_up) begin
      up_frames.push_back(frame);
    end
    if (to_depth) begin
      depth_frames.push_back(frame);
    end
    if (to_vec) begin
      vec_frames.push_back(frame);
    end
    run_aligner();
  endfunction

  function automatic void send_to_all(dibr_frame frame);
    send_frame(frame, 1'b1, 1'b1, 1'b1);
  endfunction

  function automatic dibr_frame new_frame(int lines);
    dibr_frame frame;
    if (next_frame_id >= MAX_FRAMES) begin
      fail("testbench ran out of frame slots");
      return null;
    end
    frame = new(next_frame_id, 2'(next_frame_id % 4), lines, $urandom);
    frame_of[next_frame_id] = frame;
    next_frame_id++;
    return frame;
  endfunction

  // ===========================================================================
  // Scenes
  // ===========================================================================

  function automatic bit [31:0] vector_word(int conf, int vx, int vy);
    bit [31:0] word;
    word[31:24] = 8'(conf);
    word[23:13] = 11'(vy);
    word[12:0]  = 13'(vx);
    return word;
  endfunction

  // Frame-level depth is cut into the two stripes at sample 224
  function automatic void put_depth(dibr_frame frame, int map, int row, int sample, int value);
    int local_sample;
    for (int s = 0; s < STRIPES; s++) begin
      local_sample = sample - s * STRIPE_STEP / 4;
      if (local_sample >= 0 && local_sample < ROW_SAMPLES) begin
        frame.set_depth(map, s, row, local_sample, clamp(value, 0, 255));
      end
    end
  endfunction

  function automatic void put_vector(dibr_frame frame, int block_row, int block, bit [31:0] word);
    int local_block;
    for (int s = 0; s < STRIPES; s++) begin
      local_block = block - s * STRIPE_STEP / 8;
      if (local_block >= 0 && local_block < BLOCK_COLUMNS) begin
        frame.set_vector(s, block_row, local_block, word);
      end
    end
  endfunction

  function automatic int signed_random(int range);
    return int'($urandom_range(2 * range)) - range;
  endfunction

  // Piecewise slanted surfaces with depth edges, moved between the two maps
  function automatic void fill_surfaces(dibr_frame frame, int max_slope, int noise, int motion_range,
                                        int vector_spread, int conf_low);
    int segment_start [$];
    int segment_base [$];
    int segment_slope [$];
    int segment_row_slope [$];
    int segment_of [FRAME_SAMPLES];
    int position, motion, source, k, value;

    position = 0;
    while (position < FRAME_SAMPLES) begin
      segment_start.push_back(position);
      segment_base.push_back(int'($urandom_range(184, 72)));
      segment_slope.push_back(signed_random(max_slope));
      segment_row_slope.push_back(signed_random(20));
      position += int'($urandom_range(96, 24));
    end
    k = 0;
    for (int u = 0; u < FRAME_SAMPLES; u++) begin
      if (k + 1 < segment_start.size() && u >= segment_start[k + 1]) begin
        k++;
      end
      segment_of[u] = k;
    end

    motion = signed_random(motion_range);
    for (int map = 0; map < 2; map++) begin
      for (int row = 0; row < frame.rows; row++) begin
        for (int u = 0; u < FRAME_SAMPLES; u++) begin
          source = clamp((map == 0) ? u : u - motion, 0, FRAME_SAMPLES - 1);
          k = segment_of[source];
          value = segment_base[k] + segment_slope[k] * (source - segment_start[k]) / 100 +
                  segment_row_slope[k] * row / 10 + signed_random(noise);
          put_depth(frame, map, row, u, clamp(value, 1, 255));
        end
      end
    end

    for (int row = 0; row < frame.block_rows; row++) begin
      for (int block = 0; block < FRAME_BLOCKS; block++) begin
        put_vector(frame, row, block,
                   vector_word(int'($urandom_range(255, conf_low)), 16 * motion + signed_random(vector_spread),
                               signed_random(vector_spread / 2)));
      end
    end
  endfunction

  function automatic void fill_workload(dibr_frame frame);
    fill_surfaces(frame, 80, 0, 2, 8, 96);
  endfunction

  function automatic void fill_random(dibr_frame frame);
    int count;
    fill_surfaces(frame, 300, 4, 4, 64, 0);
    count = int'($urandom_range(24, 8));
    for (int n = 0; n < count; n++) begin
      frame.set_depth(int'($urandom_range(1)), int'($urandom_range(1)), int'($urandom_range(frame.rows - 1)),
                      int'($urandom_range(255)), ($urandom_range(1) == 0) ? 0 : 255);
    end
  endfunction

  // Sawtooth depth, equal in both maps and still, so that every pixel of a
  // ramp keeps an exact depth and the lanes of a beat meet on one bank or pixel
  function automatic void fill_ramps(dibr_frame frame, int start, int step, int period);
    for (int map = 0; map < 2; map++) begin
      for (int row = 0; row < frame.rows; row++) begin
        for (int u = 0; u < FRAME_SAMPLES; u++) begin
          put_depth(frame, map, row, u, start + step * (u % period));
        end
      end
    end
    for (int row = 0; row < frame.block_rows; row++) begin
      for (int block = 0; block < FRAME_BLOCKS; block++) begin
        put_vector(frame, row, block, vector_word(int'($urandom_range(255)), 0, 0));
      end
    end
  endfunction

  // Line edges, the stripe seam, a background-to-foreground step, extreme
  // depths and vectors that leave the depth window
  function automatic void fill_edges(dibr_frame frame);
    int value;
    int vx, vy, conf;
    for (int map = 0; map < 2; map++) begin
      for (int row = 0; row < frame.rows; row++) begin
        for (int u = 0; u < FRAME_SAMPLES; u++) begin
          value = 120 + 5 * (row % 4);
          if (u < 16) begin
            value = 230;
          end else if (u >= 60 && u < 100) begin
            value = 40;
          end else if (u >= 100 && u < 140) begin
            value = 200;
          end else if (u >= 150 && u < 170) begin
            value = 0;
          end else if (u >= 170 && u < 190) begin
            value = 255;
          end else if (u >= 200 && u < 240) begin
            value = 40;
          end else if (u >= 240 && u < 280) begin
            value = 200;
          end else if (u >= 300 && u < 340) begin
            value = (map == 0) ? 60 + 4 * (u - 300) : 220 - 3 * (u - 300);
          end else if (u >= 464) begin
            value = 20;
          end
          put_depth(frame, map, row, u, value);
        end
      end
    end
    for (int row = 0; row < frame.block_rows; row++) begin
      for (int block = 0; block < FRAME_BLOCKS; block++) begin
        vx = 0;
        vy = 0;
        conf = 255;
        if (block >= 80 && block < 88) begin
          vx = 4095;
          vy = 1023;
        end else if (block >= 88 && block < 96) begin
          vx = -4096;
          vy = -1024;
        end else if (block >= 96 && block < 104) begin
          vx = 160;
          vy = -40;
          conf = 0;
        end else if (block >= 104 && block < 110) begin
          vx = -160;
          vy = 48;
        end else if (block >= 150 && block < 160) begin
          vx = signed_random(4096);
          vy = signed_random(1024);
          conf = int'($urandom_range(255));
        end
        put_vector(frame, row, block, vector_word(conf, clamp(vx, -4096, 4095), clamp(vy, -1024, 1023)));
      end
    end
  endfunction

  // ===========================================================================
  // Views
  // ===========================================================================

  function automatic params_t random_view(int lines_register);
    params_t view;
    view = reset_params();
    view.phase         = 8'($urandom);
    view.gain          = 16'(signed_random(512));
    view.zero_parallax = 8'($urandom_range(192, 64));
    view.disp_limit    = 6'($urandom);
    view.lines         = 11'(lines_register);
    view.conf_scale    = 8'($urandom);
    view.background    = 24'($urandom);
    for (int k = 0; k < 16; k++) begin
      view.weights[k] = 8'($urandom);
    end
    return view;
  endfunction

  function automatic int random_lines_register();
    case ($urandom_range(2))
      0:       return int'($urandom_range(15));
      1:       return 16 + int'($urandom_range(7));
      default: return 24 + int'($urandom_range(7));
    endcase
  endfunction

  // ===========================================================================
  // Register ring
  // ===========================================================================

  bit        ring_checking = 1'b0;
  bit        ring_expect_valid = 1'b0;
  realtime   ring_skip_ns = -100.0;
  bit [31:0] ring_expect_word = '0;
  bit [31:0] ring_seen [$];
  longint    ring_edge_cycle = 0;
  bit        ring_stage1 = 1'b0;
  bit        ring_stage2 = 1'b0;

  // Reset synchronizer of the ring domain as the interface specifies it. The
  // words at the first two edges after release are dropped, and so are those
  // from the edge at which a falling pin takes effect.
  always @(negedge ring_rst_n) begin
    if (RING_ASSERT_EDGES == 0) begin
      ring_stage1 = 1'b0;
      ring_stage2 = 1'b0;
    end
  end

  function automatic bit ring_acts();
    case (RING_ASSERT_EDGES)
      0:       return ring_stage2 && (ring_rst_n === 1'b1);
      1:       return ring_stage2 && ring_stage1;
      default: return ring_stage2;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_expect_valid = ring_acts() && (ring_in_valid === 1'b1);
    ring_expect_word  = ring_in_data;
    ring_stage2 = ring_stage1;
    ring_stage1 = (ring_rst_n === 1'b1);
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_ring_output();
    end
  end

  function automatic void check_ring_output();
    bit expect_valid;
    if ($realtime > ring_skip_ns - 1.0 && $realtime < ring_skip_ns + 1.0) begin
      return;
    end
    expect_valid = ring_expect_valid && (RING_ASSERT_EDGES > 0 || ring_rst_n === 1'b1);
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, expect_valid));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (ring_expect_word[31:30] == OP_READ && ring_expect_word[29:24] == STATION) begin
      if (ring_out_data[31:16] !== {OP_RESPONSE, STATION, ring_expect_word[23:16]} || $isunknown(ring_out_data)) begin
        fail($sformatf("read of address %02h answered with %08h", ring_expect_word[23:16], ring_out_data));
      end
    end else if (ring_out_data !== ring_expect_word) begin
      fail($sformatf("ring word %08h forwarded as %08h", ring_expect_word, ring_out_data));
    end
    ring_seen.push_back(ring_out_data);
  endfunction

  task automatic ring_burst(input bit [31:0] words [$]);
    ring_seen.delete();
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    foreach (words[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
      @(posedge ring_clk);
      ring_edge_cycle = cycle;
      #(DRIVE_DELAY_NS);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = $urandom;
    @(negedge ring_clk);
    #(DRIVE_DELAY_NS);
    if (ring_seen.size() != words.size()) begin
      fail($sformatf("%0d ring words sent, %0d came back", words.size(), ring_seen.size()));
    end
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    bit [31:0] words [$];
    words.push_back(ring_word(OP_WRITE, STATION, address, data));
    ring_burst(words);
    tracker.write(address, data);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] data);
    bit [31:0] words [$];
    words.push_back(ring_word(OP_READ, STATION, address, 16'($urandom)));
    ring_burst(words);
    data = (ring_seen.size() > 0) ? ring_seen[0][15:0] : 16'hxxxx;
  endtask

  task automatic ring_expect(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: address %02h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  function automatic void parameter_addresses(ref bit [7:0] addresses [$]);
    addresses.delete();
    for (int a = ADDR_PHASE; a <= ADDR_BACKGROUND_HI; a++) begin
      addresses.push_back(8'(a));
    end
    for (int k = 0; k < 16; k++) begin
      addresses.push_back(ADDR_WEIGHT + 8'(k));
    end
  endfunction

  task automatic program_view(params_t view);
    bit [7:0]  addresses [$];
    bit [31:0] words [$];
    parameter_addresses(addresses);
    foreach (addresses[i]) begin
      words.push_back(ring_word(OP_WRITE, STATION, addresses[i], parameter_read(view, addresses[i])));
    end
    ring_burst(words);
    foreach (addresses[i]) begin
      tracker.write(addresses[i], parameter_read(view, addresses[i]));
    end
  endtask

  task automatic check_staging(string what);
    bit [7:0] addresses [$];
    parameter_addresses(addresses);
    foreach (addresses[i]) begin
      ring_expect(addresses[i], parameter_read(tracker.staging, addresses[i]), what);
    end
  endtask

  task automatic wait_not_busy();
    bit [15:0] value;
    for (int k = 0; k < 2000; k++) begin
      ring_read(ADDR_CTRL, value);
      if (value[1] === 1'b0) begin
        return;
      end
    end
    fail("CTRL.BUSY stayed set");
  endtask

  task automatic commit_view();
    wait_not_busy();
    ring_write(ADDR_CTRL, CTRL_COMMIT);
    tracker.commit(ring_edge_cycle);
    wait_cycles(int'(SYNC_MARGIN));
  endtask

  // Background words that change no register: reads of this station, words
  // for other stations, idle words and responses
  bit ring_host_on = 1'b0;
  bit ring_host_driving = 1'b0;

  function automatic bit [31:0] host_word();
    bit [5:0] other;
    other = 6'($urandom);
    if (other == STATION) begin
      other = STATION + 6'd1;
    end
    case ($urandom_range(3))
      0:       return ring_word(OP_READ, STATION, 8'($urandom_range(9)), 16'($urandom));
      1:       return ring_word(OP_READ, STATION, ADDR_WEIGHT + 8'($urandom_range(15)), 16'($urandom));
      2:       return ring_word(2'($urandom), other, 8'($urandom), 16'($urandom));
      default: return ring_word(($urandom_range(1) == 0) ? OP_IDLE : OP_RESPONSE, STATION, 8'($urandom), 16'($urandom));
    endcase
  endfunction

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      if (ring_host_on) begin
        ring_host_driving = 1'b1;
        ring_in_valid     = 1'b1;
        ring_in_data      = host_word();
      end else if (ring_host_driving) begin
        ring_host_driving = 1'b0;
        ring_in_valid     = 1'b0;
        ring_in_data      = $urandom;
      end
    end
  end

  // Returns once the last word of the host has been checked
  task automatic ring_host_stop();
    ring_host_on = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // Keeps a ring reset off the edges at which the monitor samples
  task automatic ring_safe_point();
    real phase;
    phase = $realtime - RING_PERIOD_NS * $floor($realtime / RING_PERIOD_NS);
    if ((phase > RING_PERIOD_NS / 2.0 - 1.0 && phase < RING_PERIOD_NS / 2.0 + 1.0) || phase < 1.0 ||
        phase > RING_PERIOD_NS - 1.0) begin
      #(CHANGE_DELAY_NS);
    end
  endtask

  // Ring reset with words at the first three edges after release: the first
  // two are dropped, the third is handled. kind 0 writes all three, kind 1
  // reads, writes, reads.
  task automatic ring_reset_pulse(int hold_cycles, int kind);
    bit [31:0] words [3];
    bit [7:0]  third_address;
    bit [15:0] third_data;

    ring_safe_point();
    ring_reset_assert();
    repeat (hold_cycles) @(negedge ring_clk);
    #(CHANGE_DELAY_NS);

    third_data = 16'($urandom);
    if (kind == 0) begin
      third_address = ADDR_ZERO_PARALLAX;
      words[0] = ring_word(OP_WRITE, STATION, ADDR_PHASE, 16'($urandom));
      words[1] = ring_word(OP_WRITE, STATION, ADDR_GAIN, 16'($urandom));
      words[2] = ring_word(OP_WRITE, STATION, third_address, third_data);
    end else begin
      third_address = ADDR_CONF_SCALE;
      words[0] = ring_word(OP_READ, STATION, ADDR_PHASE, 16'h0);
      words[1] = ring_word(OP_WRITE, STATION, ADDR_DISP_LIMIT, 16'($urandom));
      words[2] = ring_word(OP_READ, STATION, third_address, 16'h0);
    end

    ring_seen.delete();
    ring_rst_n    = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = words[0];
    for (int k = 1; k < 3; k++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_in_data = words[k];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = $urandom;
    @(negedge ring_clk);
    #(DRIVE_DELAY_NS);

    if (ring_seen.size() != 1) begin
      fail($sformatf("after a ring reset %0d of the words at the first three edges came back, expected 1",
                     ring_seen.size()));
    end else if (kind == 0) begin
      tracker.write(third_address, third_data);
    end else if (ring_seen[0][15:0] !== parameter_read(tracker.staging, third_address)) begin
      fail($sformatf("read at the third edge after a ring reset gave %04h", ring_seen[0][15:0]));
    end
    check_staging("staging after a ring reset");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  bit     core_checking = 1'b0;
  bit     core_in_reset = 1'b0;
  longint quiet_until = 0;
  int     frames_started = 0;

  // Pin low, then on to the edge at which the domain stops acting. Transfers
  // up to that edge still count.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    if (CORE_ASSERT_EDGES > 0) begin
      repeat (CORE_ASSERT_EDGES + 1) @(posedge core_clk);
    end
    core_in_reset = 1'b1;
    tracker.core_reset();
    forget_core_state(ring_rst_n === 1'b0);
  endtask

  // The tracker takes the pin's fall, and its margin covers the edges until
  // the ring logic acts on it.
  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    tracker.ring_reset(cycle);
    if (RING_ASSERT_EDGES > 0) begin
      repeat (RING_ASSERT_EDGES + 1) @(posedge ring_clk);
    end
  endtask

  task automatic core_reset_release();
    core_rst_n    = 1'b1;
    core_in_reset = 1'b0;
    quiet_until   = cycle + CLEAR_CYCLES;
  endtask

  // Both resets together clear the inputs, so every stream loses the frame
  // that it had taken beats of, and the pairing is predicted afresh. A core
  // reset alone keeps the beats, so the predicted pairing stands and only a
  // frame that was running is lost.
  function automatic void forget_core_state(bit clear_inputs);
    int            taken [3];
    dibr_frame     frame;
    expected_frame entry;
    params_t       candidates [$];
    bit            inherit;
    string         fate;

    for (int s = 0; s < 3; s++) begin
      gap_left[s] = 0;
    end
    drop_expected();
    frames_started = 0;

    if (clear_inputs) begin
      for (int s = 0; s < 3; s++) begin
        align_index[s] = (beat_index[s] == 0) ? send_index[s] : send_index[s] + 1;
      end
      for (int id = 0; id < next_frame_id; id++) begin
        if (start_state[id] == STATE_START) begin
          start_state[id] = STATE_NONE;
        end else if (start_state[id] == STATE_STARTED) begin
          start_state[id] = STATE_LOST;
        end
      end
      run_aligner();
      return;
    end

    // A frame whose west sof beat was taken may still be held. Where the
    // ports cannot show whether it had started, the east checker accepts
    // the frame or its successor and nothing else.
    for (int id = 0; id < next_frame_id; id++) begin
      if (start_state[id] != STATE_STARTED) begin
        continue;
      end
      frame = frame_of[id];
      for (int s = 0; s < 3; s++) begin
        taken[s] = beats_taken(s, frame);
      end
      case (core_reset_fate(taken))
        RESET_LOST: begin
          start_state[id] = STATE_LOST;
          if (taken[UP] < frame_beats(UP, frame)) begin
            $display("frame %0d was running at the core reset (beats taken up %0d depth %0d vec %0d)", id,
                     taken[UP], taken[DEPTH], taken[VEC]);
          end
        end
        default: begin
          tracker.frame_start(id, cycle, cycle, candidates, inherit);
          entry = new;
          entry.frame    = frame;
          entry.inherit  = inherit;
          entry.optional = (core_reset_fate(taken) == RESET_EITHER);
          foreach (candidates[c]) begin
            entry.candidates.push_back(candidates[c]);
          end
          expected_frames.push_back(entry);
          fate = "may have started";
          if (!entry.optional) begin
            frames_started++;
            fate = "is held";
          end
          $display("frame %0d %s at the core reset (beats taken up %0d depth %0d vec %0d)", id, fate,
                   taken[UP], taken[DEPTH], taken[VEC]);
        end
      endcase
    end
  endfunction

  task automatic core_reset_pulse(int hold_cycles, real fall_ns = CHANGE_DELAY_NS, real rise_ns = CHANGE_DELAY_NS);
    @(posedge core_clk);
    #(fall_ns);
    core_reset_assert();
    quiet_streams_until = cycle + hold_cycles + CLEAR_CYCLES + 16;
    repeat (hold_cycles) @(posedge core_clk);
    #(rise_ns);
    core_reset_release();
  endtask

  // Both resets together, as at power-up, which also clears the held bank
  task automatic power_up();
    @(posedge ring_clk);
    #(CHANGE_DELAY_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (CORE_ASSERT_EDGES > 0) begin
      repeat (CORE_ASSERT_EDGES + 1) @(posedge core_clk);
    end
    core_in_reset = 1'b1;
    core_checking = 1'b1;
    if (RING_ASSERT_EDGES > 0) begin
      repeat (RING_ASSERT_EDGES + 1) @(posedge ring_clk);
    end
    ring_checking = 1'b1;
    tracker.power_up();
    forget_core_state(1'b1);
    quiet_streams_until = cycle + 40 + CLEAR_CYCLES;
    repeat (3) @(negedge ring_clk);
    #(CHANGE_DELAY_NS);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(CHANGE_DELAY_NS);
    core_reset_release();
    repeat (3) @(posedge ring_clk);
  endtask

  // Both resets together for width_ns
  task automatic both_resets_pulse(real width_ns);
    @(posedge ring_clk);
    #(CHANGE_DELAY_NS);
    tracker.power_up();
    quiet_streams_until = cycle + 40 + CLEAR_CYCLES;
    fork
      begin
        core_reset_assert();
      end
      begin
        ring_rst_n = 1'b0;
        #(width_ns);
      end
    join
    ring_rst_n = 1'b1;
    core_reset_release();
    repeat (3) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Stream drivers
  // ===========================================================================

  function automatic int draw_gap(int stream);
    if (cycle < quiet_streams_until) begin
      return 0;
    end
    if (int'($urandom_range(999)) < long_gap_permille[stream]) begin
      return int'($urandom_range(300, 30));
    end
    if (int'($urandom_range(99)) < gap_percent[stream]) begin
      return int'($urandom_range(3, 1));
    end
    return 0;
  endfunction

  function automatic void drive_up();
    dibr_frame frame;
    int        n, stripe, line, beat;
    if (!presenting[UP]) begin
      up_valid = 1'b0;
      up_data  = {$urandom, $urandom, $urandom};
      up_sof   = 1'($urandom);
      up_eol   = 1'($urandom);
      up_frame = 2'($urandom);
      return;
    end
    frame  = up_frames[send_index[UP]];
    n      = beat_index[UP];
    stripe = n / (frame.lines * LINE_BEATS);
    line   = (n / LINE_BEATS) % frame.lines;
    beat   = n % LINE_BEATS;
    for (int l = 0; l < 4; l++) begin
      up_data[24 * l +: 24] = frame.color(stripe, line, 4 * beat + l);
    end
    up_sof   = (n == 0);
    up_eol   = (beat == LINE_BEATS - 1);
    up_frame = frame.number;
    up_valid = 1'b1;

    // Framing faults, which the block counts and otherwise ignores
    if (inject_errors[frame.id]) begin
      if (stripe == 0 && line == 3 && beat == 100) begin
        up_eol = 1'b1;
      end
      if (stripe == 0 && line == 4 && beat == LINE_BEATS - 1) begin
        up_eol = 1'b0;
      end
      if (stripe == 1 && line == 0 && beat == 0) begin
        up_sof = 1'b1;
      end
    end
  endfunction

  function automatic void drive_depth();
    dibr_frame frame;
    int        n, stripe, rest, row, map, beat;
    if (!presenting[DEPTH]) begin
      fab_depth_valid = 1'b0;
      fab_depth_data  = {$urandom, $urandom};
      fab_depth_sof   = 1'($urandom);
      fab_depth_frame = 2'($urandom);
      return;
    end
    frame  = depth_frames[send_index[DEPTH]];
    n      = beat_index[DEPTH];
    stripe = n / (frame.rows * 2 * ROW_BEATS);
    rest   = n % (frame.rows * 2 * ROW_BEATS);
    row    = rest / (2 * ROW_BEATS);
    map    = (rest / ROW_BEATS) % 2;
    beat   = rest % ROW_BEATS;
    for (int j = 0; j < 8; j++) begin
      fab_depth_data[8 * j +: 8] = 8'(frame.depth(map, stripe, row, 8 * beat + j));
    end
    fab_depth_sof   = (n == 0) || (inject_errors[frame.id] && n == 40);
    fab_depth_frame = frame.number;
    fab_depth_valid = 1'b1;
  endfunction

  function automatic void drive_vec();
    dibr_frame frame;
    int        n, stripe, rest;
    if (!presenting[VEC]) begin
      fab_vec_valid = 1'b0;
      fab_vec_data  = $urandom;
      fab_vec_sof   = 1'($urandom);
      fab_vec_frame = 2'($urandom);
      return;
    end
    frame  = vec_frames[send_index[VEC]];
    n      = beat_index[VEC];
    stripe = n / (frame.block_rows * BLOCK_COLUMNS);
    rest   = n % (frame.block_rows * BLOCK_COLUMNS);
    fab_vec_data  = frame.vector(stripe, rest / BLOCK_COLUMNS, rest % BLOCK_COLUMNS);
    fab_vec_sof   = (n == 0) || (inject_errors[frame.id] && n == 130);
    fab_vec_frame = frame.number;
    fab_vec_valid = 1'b1;
  endfunction

  // Every stream has the frame after its current one, so that no stream
  // waits for the testbench
  function automatic void feed_streams();
    bit short;
    if (feed_lines == 0) begin
      return;
    end
    short = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (schedule_size(s) <= send_index[s] + 1) begin
        short = 1'b1;
      end
    end
    if (short) begin
      send_to_all(random_frame(feed_lines));
    end
  endfunction

  function automatic void drive_core();
    dibr_frame frame;
    feed_streams();
    for (int s = 0; s < 3; s++) begin
      if (!presenting[s]) begin
        if (gap_left[s] > 0) begin
          gap_left[s]--;
        end else if (send_index[s] < schedule_size(s) &&
                     (cycle < quiet_streams_until || int'($urandom_range(99)) < valid_percent[s])) begin
          presenting[s] = 1'b1;
          if (beat_index[s] == 0) begin
            frame = scheduled(s, send_index[s]);
            present_cycle[frame.id][s] = cycle;
            presented[frame.id][s] = 1'b1;
          end
        end
      end
    end
    drive_up();
    drive_depth();
    drive_vec();

    if (ready_drop_left > 0) begin
      ready_drop_left--;
      sv_ready = 1'b0;
    end else if (cycle >= quiet_streams_until && int'($urandom_range(999)) < ready_long_permille) begin
      ready_drop_left = int'($urandom_range(300, 30)) - 1;
      sv_ready = 1'b0;
    end else if (cycle >= quiet_streams_until && int'($urandom_range(99)) < ready_drop_percent) begin
      ready_drop_left = int'($urandom_range(3, 1)) - 1;
      sv_ready = 1'b0;
    end else begin
      sv_ready = 1'b1;
    end
  endfunction

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      drive_core();
    end
  end

  // ===========================================================================
  // Input transfers and throughput
  // ===========================================================================

  longint steady_start = 0;
  longint steady_cycles = 0;
  longint steady_pixels = 0;
  longint frame_first = 0;
  longint whole_cycles = 0;
  longint whole_pixels = 0;
  longint frame_steady_cycles [MAX_FRAMES];
  longint frame_steady_pixels [MAX_FRAMES];

  // Views that the next frame to start may take, where a race leaves the
  // held bank open between two commits
  params_t either_views [$];

  function automatic void note_up_beat(dibr_frame frame, int n);
    expected_frame entry;
    params_t       candidates [$];
    bit            inherit;
    longint        present;
    int            line, beat;

    if (n == 0 && start_state[frame.id] == STATE_START) begin
      start_state[frame.id] = STATE_STARTED;
      frames_started++;
      present = 0;
      for (int s = 0; s < 3; s++) begin
        if (present_cycle[frame.id][s] > present) begin
          present = present_cycle[frame.id][s];
        end
      end
      tracker.frame_start(frame.id, present, cycle, candidates, inherit);
      entry = new;
      entry.frame   = frame;
      entry.inherit = inherit;
      foreach (candidates[c]) begin
        entry.candidates.push_back(candidates[c]);
      end
      if (either_views.size() > 0) begin
        entry.inherit = 1'b0;
        entry.candidates.delete();
        foreach (either_views[c]) begin
          entry.candidates.push_back(either_views[c]);
        end
        either_views.delete();
      end
      expected_frames.push_back(entry);
      if (entry.candidates.size() > 1) begin
        $display("frame %0d starts close to a parameter event and may take either view", frame.id);
      end
    end
    if (start_state[frame.id] != STATE_STARTED) begin
      return;
    end

    line = (n / LINE_BEATS) % frame.lines;
    beat = n % LINE_BEATS;
    if (line == 8 && beat == 0) begin
      steady_start = cycle;
    end
    if (line == frame.lines - 1 && beat == LINE_BEATS - 1) begin
      steady_cycles += cycle - steady_start + 1;
      steady_pixels += (frame.lines - 8) * STRIPE_WIDTH;
      frame_steady_cycles[frame.id] += cycle - steady_start + 1;
      frame_steady_pixels[frame.id] += (frame.lines - 8) * STRIPE_WIDTH;
    end
    if (n == 0) begin
      frame_first = cycle;
    end
    if (n == frame_beats(UP, frame) - 1) begin
      whole_cycles += cycle - frame_first + 1;
      whole_pixels += 4 * frame_beats(UP, frame);
    end
  endfunction

  function automatic void stream_transfer(int stream);
    dibr_frame frame;
    int        n;
    frame = scheduled(stream, send_index[stream]);
    n     = beat_index[stream];
    // The input skid buffers may take the sof beat and a few beats behind it
    // while the other streams are still seeking; more than that is a fault.
    // Of the frames due to start, the first fault of each stream is reported.
    if (n >= HOLD_BEATS && align_index[stream] <= send_index[stream]) begin
      fail($sformatf("stream %0d took %0d beats of frame %0d before every stream showed its sof", stream, n + 1, frame.id));
    end
    if (n == HOLD_BEATS && !early_reported[stream] && sof_taken(frame) != 3'b111 &&
        (start_state[frame.id] == STATE_START || start_state[frame.id] == STATE_STARTED)) begin
      early_reported[stream] = 1'b1;
      fail($sformatf("stream %0d took %0d beats of frame %0d before every stream had taken its sof beat",
                     stream, n + 1, frame.id));
    end
    if (stream == UP) begin
      note_up_beat(frame, n);
    end
    beat_index[stream]++;
    if (beat_index[stream] == frame_beats(stream, frame)) begin
      beat_index[stream] = 0;
      send_index[stream]++;
    end
    presenting[stream] = 1'b0;
    gap_left[stream]   = draw_gap(stream);
  endfunction

  // ===========================================================================
  // East checker
  // ===========================================================================

  function automatic void check_east_beat();
    expected_frame entry;
    int            stripe, line, beat, live_count, first_live;
    bit [23:0]     pixel;
    string         detail;

    last_progress_cycle = cycle;
    if (!out_active) begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("east beat with no frame expected (sv_sof %b, sv_frame %0d)", sv_sof, sv_frame));
        return;
      end
      entry = expected_frames.pop_front();

      // A frame that may have started before a core reset is lost when the
      // east port begins with a later one
      while (entry.optional && sv_frame !== entry.frame.number && expected_frames.size() > 0) begin
        $display("frame %0d had started before the core reset and is lost", entry.frame.id);
        entry = expected_frames.pop_front();
      end
      if (entry.optional && sv_frame === entry.frame.number) begin
        if (expected_frames.size() > 0 && expected_frames[0].frame.number == entry.frame.number) begin
          fail($sformatf("testbench cannot tell frame %0d from frame %0d at the east port", entry.frame.id,
                         expected_frames[0].frame.id));
        end
        frames_started++;
        $display("frame %0d was held through the core reset", entry.frame.id);
      end
      out_frame = entry.frame;
      out_candidates.delete();
      out_live.delete();
      if (entry.inherit) begin
        out_candidates.push_back(last_winner);
      end else begin
        foreach (entry.candidates[c]) begin
          out_candidates.push_back(entry.candidates[c]);
        end
      end
      foreach (out_candidates[c]) begin
        out_live.push_back(1'b1);
        if (effective_lines(out_candidates[c].lines) != out_frame.lines) begin
          fail($sformatf("testbench sent frame %0d with %0d lines against a view of %0d", out_frame.id,
                         out_frame.lines, effective_lines(out_candidates[c].lines)));
        end
      end
      out_beat   = 0;
      out_active = 1'b1;
    end

    stripe = out_beat / (out_frame.lines * LINE_BEATS);
    line   = (out_beat / LINE_BEATS) % out_frame.lines;
    beat   = out_beat % LINE_BEATS;
    if (beat == 0) begin
      foreach (out_candidates[c]) begin
        if (out_live[c]) begin
          render_line(out_frame, stripe, line, out_candidates[c], line_buffer);
          for (int i = 0; i < STRIPE_WIDTH; i++) begin
            expected_pixels[c * STRIPE_WIDTH + i] = line_buffer[i];
          end
        end
      end
    end

    if (sv_sof !== (out_beat == 0) || sv_eol !== (beat == LINE_BEATS - 1) || sv_frame !== out_frame.number) begin
      fail($sformatf("frame %0d stripe %0d line %0d beat %0d: sof %b eol %b frame %0d, expected %b %b %0d",
                     out_frame.id, stripe, line, beat, sv_sof, sv_eol, sv_frame, out_beat == 0,
                     beat == LINE_BEATS - 1, out_frame.number));
    end

    detail = "";
    live_count = 0;
    first_live = -1;
    foreach (out_candidates[c]) begin
      if (out_live[c]) begin
        for (int l = 0; l < 4; l++) begin
          pixel = expected_pixels[c * STRIPE_WIDTH + 4 * beat + l];
          if (sv_data[24 * l +: 24] !== pixel && out_live[c]) begin
            out_live[c] = 1'b0;
            if (detail == "") begin
              detail = $sformatf("frame %0d stripe %0d line %0d beat %0d pixel %0d: got %06h, expected %06h",
                                 out_frame.id, stripe, line, beat, 4 * beat + l, sv_data[24 * l +: 24], pixel);
            end
          end
        end
      end
      if (out_live[c]) begin
        live_count++;
        if (first_live < 0) begin
          first_live = c;
        end
      end
    end
    if (live_count == 0) begin
      fail(detail);
      out_live[0] = 1'b1;
      first_live = 0;
    end

    beats_checked++;
    if (beat == LINE_BEATS - 1) begin
      lines_checked++;
    end
    out_beat++;

    // Hold the east port from the second-to-last line on, so that the last
    // line waits to swap while the next frame reaches the splat
    if (hold_tail[out_frame.id] && out_beat == (STRIPES * out_frame.lines - 2) * LINE_BEATS + 1) begin
      ready_drop_left = TAIL_HOLD;
      $display("east port held for %0d cycles near the end of frame %0d", TAIL_HOLD, out_frame.id);
    end
    if (out_beat == frame_beats(UP, out_frame)) begin
      out_active  = 1'b0;
      last_winner = out_candidates[first_live];
      tracker.resolve(out_frame.id, last_winner);
      frames_checked++;
      if (out_candidates.size() > 1) begin
        $display("frame %0d matched view %0d of %0d", out_frame.id, first_live, out_candidates.size());
      end
    end
  endfunction

  // ===========================================================================
  // Core sampling
  // ===========================================================================

  function automatic bit frames_pending();
    for (int s = 0; s < 3; s++) begin
      if (send_index[s] < schedule_size(s)) begin
        return 1'b1;
      end
    end
    for (int id = 0; id < next_frame_id; id++) begin
      if (start_state[id] == STATE_START) begin
        return 1'b1;
      end
    end
    return (expected_frames.size() > 0) || out_active;
  endfunction

  // Outputs are sampled at the falling edge, where they are settled; a beat
  // sampled there with valid and ready transfers at the next rising edge.
  function automatic void sample_core();
    bit quiet;
    bit fire [3];

    quiet = core_in_reset || (cycle < quiet_until);
    if (quiet) begin
      if (up_ready !== 1'b0 || fab_depth_ready !== 1'b0 || fab_vec_ready !== 1'b0 || sv_valid !== 1'b0) begin
        fail($sformatf("port active during reset or clear: up_ready %b fab_depth_ready %b fab_vec_ready %b sv_valid %b",
                       up_ready, fab_depth_ready, fab_vec_ready, sv_valid));
      end
      return;
    end
    if ($isunknown({up_ready, fab_depth_ready, fab_vec_ready, sv_valid})) begin
      fail($sformatf("unknown handshake: up_ready %b fab_depth_ready %b fab_vec_ready %b sv_valid %b",
                     up_ready, fab_depth_ready, fab_vec_ready, sv_valid));
      return;
    end

    if (sv_valid && sv_ready) begin
      check_east_beat();
    end
    fire[UP]    = presenting[UP] && up_ready;
    fire[DEPTH] = presenting[DEPTH] && fab_depth_ready;
    fire[VEC]   = presenting[VEC] && fab_vec_ready;
    for (int s = 0; s < 3; s++) begin
      if (fire[s]) begin
        stream_transfer(s);
      end
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end
    if (fire[UP] || fire[DEPTH] || fire[VEC] || !frames_pending()) begin
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > HANG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (valid/ready up %b%b depth %b%b vec %b%b sv %b%b)",
                     HANG_CYCLES, up_valid, up_ready, fab_depth_valid, fab_depth_ready, fab_vec_valid, fab_vec_ready,
                     sv_valid, sv_ready));
      $finish;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      sample_core();
    end
  end

  // ===========================================================================
  // Waits and common checks
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(CHANGE_DELAY_NS);
  endtask


  task automatic wait_done();
    while (frames_pending()) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_started(dibr_frame frame);
    while (start_state[frame.id] != STATE_STARTED) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_beats(int stream, dibr_frame frame, int count);
    while (beats_taken(stream, frame) < count) begin
      wait_cycles(1);
    end
  endtask

  function automatic void set_stalls(int gap, int long_gap, int drop, int long_drop);
    for (int s = 0; s < 3; s++) begin
      gap_percent[s]       = gap;
      long_gap_permille[s] = long_gap;
    end
    ready_drop_percent  = drop;
    ready_long_permille = long_drop;
  endfunction

  task automatic check_counters(bit frame_error);
    ring_expect(ADDR_FRAME_COUNT, 16'(frames_started), "FRAME_COUNT");
    ring_expect(ADDR_CTRL, frame_error ? CTRL_FRAME_ERROR : 16'h0, "CTRL at the end");
  endtask

  function automatic dibr_frame random_frame(int lines);
    dibr_frame frame;
    frame = new_frame(lines);
    fill_random(frame);
    return frame;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    params_t   view;
    dibr_frame frame;
    view = reset_params();
    view.lines      = 11'd32;
    view.phase      = 8'h60;
    view.background = 24'($urandom);
    program_view(view);
    commit_view();
    set_stalls(0, 0, 0, 0);
    for (int k = 0; k < 2; k++) begin
      frame = new_frame(32);
      fill_workload(frame);
      send_to_all(frame);
    end
    wait_done();
    if (steady_cycles > 0) begin
      $display("FIGURE pixels_per_clock %0.2f", real'(steady_pixels) / real'(steady_cycles));
    end else begin
      fail("workload measured no steady-state cycles");
    end
    if (whole_cycles > 0) begin
      $display("Whole-frame rate: %0.2f pixels per clock", real'(whole_pixels) / real'(whole_cycles));
    end
    check_counters(1'b0);
  endtask

  task automatic test_stalls();
    params_t   view;
    dibr_frame frame;
    set_stalls(20, 4, 25, 4);
    for (int k = 0; k < 3; k++) begin
      view = random_view(random_lines_register());
      program_view(view);
      commit_view();
      frame = random_frame(effective_lines(view.lines));
      send_to_all(frame);
      wait_started(frame);
    end
    wait_done();
    check_counters(1'b0);
  endtask

  task automatic test_banks();
    params_t   view;
    dibr_frame frame;
    int        gains [3];
    int        starts [3];
    int        steps [3];
    int        periods [3];
    gains[0] = 'h0100; starts[0] = 189; steps[0] = -4; periods[0] = 30;
    gains[1] = 'h0300; starts[1] = 108; steps[1] = 4;  periods[1] = 10;
    gains[2] = 'hff00; starts[2] = 69;  steps[2] = 4;  periods[2] = 30;
    set_stalls(0, 0, 0, 0);
    for (int k = 0; k < 3; k++) begin
      view = random_view(16);
      view.gain          = 16'(gains[k]);
      view.zero_parallax = 8'h80;
      view.disp_limit    = 6'd61;
      program_view(view);
      commit_view();
      frame = new_frame(16);
      fill_ramps(frame, starts[k], steps[k], periods[k]);
      send_to_all(frame);
      wait_started(frame);
    end
    wait_done();
    check_counters(1'b0);
  endtask

  // Core resets in quick succession while the slow side is still inside the
  // first frame. Between two resets the fast side has time to pass a whole
  // frame, and it holds the next sof beat at each reset. Once the resets are
  // over, the slow side runs at the full rate to shorten the run.
  task automatic reset_burst(int up_percent, int fabric_percent, int resets, int spacing_min, int spacing_max);
    dibr_frame first;
    int        slow [$];
    int        checked;
    int        hold;
    longint    reset_cycle;

    wait_done();
    set_stalls(0, 0, 0, 0);
    valid_percent[UP]    = up_percent;
    valid_percent[DEPTH] = fabric_percent;
    valid_percent[VEC]   = fabric_percent;
    if (up_percent < fabric_percent) begin
      slow = '{UP};
    end else begin
      slow = '{DEPTH, VEC};
    end
    checked    = frames_checked;
    first      = random_frame(16);
    send_to_all(first);
    feed_lines = 16;

    // First reset once the first frame has surely started
    while (beats_taken(UP, first) <= HOLD_BEATS && beats_taken(DEPTH, first) <= HOLD_BEATS &&
           beats_taken(VEC, first) <= HOLD_BEATS) begin
      wait_cycles(1);
    end
    wait_cycles(int'($urandom_range(200)));

    for (int r = 0; r < resets; r++) begin
      foreach (slow[k]) begin
        if (beats_taken(slow[k], first) == frame_beats(slow[k], first)) begin
          fail($sformatf("testbench: stream %0d left frame %0d before core reset %0d", slow[k], first.id, r + 1));
        end
      end
      hold = 2 + int'($urandom_range(4));
      $display("core reset %0d of %0d for %0d cycles: up frame %0d beat %0d, depth %0d beat %0d, vec %0d beat %0d",
               r + 1, resets, hold, scheduled(UP, send_index[UP]).id, beat_index[UP],
               scheduled(DEPTH, send_index[DEPTH]).id, beat_index[DEPTH], scheduled(VEC, send_index[VEC]).id,
               beat_index[VEC]);
      reset_cycle = cycle;
      core_reset_pulse(hold);
      if (r < resets - 1) begin
        reset_cycle += longint'($urandom_range(spacing_max, spacing_min));
        while (cycle < reset_cycle) begin
          wait_cycles(1);
        end
      end
    end

    for (int s = 0; s < 3; s++) begin
      valid_percent[s] = 100;
    end
    while (frames_checked < checked + 2) begin
      wait_cycles(1);
    end
    feed_lines = 0;
    wait_done();
    $display("%0d frames left the east port after the core resets", frames_checked - checked);
  endtask

  task automatic test_core_reset();
    params_t   view;
    dibr_frame frames [$];
    dibr_frame first;
    dibr_frame second;
    bit [2:0]  taken;
    int        waited;

    view = random_view(16);
    program_view(view);
    commit_view();

    // Slow west stream against fast fabric streams, then the reverse
    reset_burst(30, 100, 6, 1200, 2500);
    reset_burst(100, 1, 4, 9000, 10000);
    set_stalls(10, 0, 10, 0);

    // Fabric streams a frame ahead of the up stream
    for (int k = 0; k < 3; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[k]);
    end
    waited = 0;
    while (!(beats_taken(DEPTH, frames[0]) == frame_beats(DEPTH, frames[0]) &&
             beats_taken(VEC, frames[0]) == frame_beats(VEC, frames[0]) &&
             beats_taken(UP, frames[0]) > 0 && beats_taken(UP, frames[0]) < frame_beats(UP, frames[0])) &&
           waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    $display("core reset with the fabric ahead: up beat %0d of frame %0d, fabric done %b",
             beats_taken(UP, frames[0]), frames[0].id, waited < 20000);
    core_reset_pulse(3);
    wait_done();

    // At a frame start, with the sof beats taken on some streams only, and
    // a few cycles after every stream took its sof beat, when the frame may
    // just have started
    for (int round = 0; round < 3; round++) begin
      first  = random_frame(16);
      second = random_frame(16);
      send_to_all(first);
      send_to_all(second);
      if (round == 1) begin
        wait_started(first);
        first = second;
      end
      taken = 3'b000;
      while (taken == 3'b000 || (round == 2 && taken != 3'b111)) begin
        wait_cycles(1);
        taken = sof_taken(first);
      end
      if (round == 2) begin
        wait_cycles(int'($urandom_range(3)));
      end
      $display("core reset at the start of frame %0d with the sof beat taken on streams %03b (vec depth up)",
               first.id, taken);
      core_reset_pulse(2 + int'($urandom_range(4)));
      send_to_all(random_frame(16));
      wait_done();
    end

    // Up stream one frame behind, reset while its extra frame is discarded
    first  = random_frame(16);
    second = random_frame(16);
    send_frame(first, 1'b1, 1'b0, 1'b0);
    send_to_all(second);
    wait_beats(UP, first, 200 + int'($urandom_range(800)));
    $display("core reset while the up stream discards frame %0d", first.id);
    core_reset_pulse(3);
    send_to_all(random_frame(16));
    wait_done();

    // Fabric one frame behind, reset while its extra frame is discarded
    first  = random_frame(16);
    second = random_frame(16);
    send_frame(first, 1'b0, 1'b1, 1'b1);
    send_to_all(second);
    wait_beats(DEPTH, first, 20 + int'($urandom_range(200)));
    $display("core reset while the fabric discards frame %0d", first.id);
    core_reset_pulse(3);
    send_to_all(random_frame(16));
    wait_done();

    first = random_frame(16);
    send_to_all(first);
    wait_done();
    check_counters(1'b0);
  endtask

  task automatic test_ring_reset();
    params_t   view;
    dibr_frame frames [$];
    bit [2:0]  shown;

    view = random_view(16);
    program_view(view);
    commit_view();
    set_stalls(10, 0, 10, 0);
    for (int k = 0; k < 3; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[k]);
    end

    // Mid-traffic, with no transfer pending
    wait_started(frames[1]);
    wait_beats(UP, frames[1], 1500);
    ring_reset_pulse(3, 0);
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after a ring reset");
    wait_started(frames[2]);
    view = random_view(16);
    program_view(view);
    commit_view();
    frames.push_back(random_frame(16));
    send_to_all(frames[3]);
    wait_started(frames[3]);

    // At a frame start, while a committed view waits for it
    wait_not_busy();
    view = random_view(16);
    program_view(view);
    commit_view();
    frames.push_back(random_frame(16));
    frames.push_back(random_frame(16));
    send_to_all(frames[4]);
    send_to_all(frames[5]);
    shown = 3'b000;
    while (shown != 3'b111) begin
      wait_cycles(1);
      for (int s = 0; s < 3; s++) begin
        shown[s] = presented[frames[4].id][s];
      end
    end
    wait_cycles(int'($urandom_range(4)));
    $display("ring reset at the start of frame %0d, %0d cycles after its sof beats were shown", frames[4].id,
             cycle - present_cycle[frames[4].id][UP]);
    ring_reset_pulse(3, 1);
    wait_started(frames[5]);
    wait_not_busy();
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after a ring reset during a transfer");

    view = random_view(16);
    program_view(view);
    commit_view();
    frames.push_back(random_frame(16));
    send_to_all(frames[6]);
    wait_done();

    // The held bank survives a ring reset, so a core reset after it resends
    // the last committed view rather than the reset values
    ring_reset_pulse(3, 0);
    core_reset_pulse(3);
    frames.push_back(random_frame(16));
    send_to_all(frames[7]);
    wait_done();
    check_counters(1'b0);
  endtask

  task automatic test_commit();
    params_t   view;
    params_t   refused;
    dibr_frame frames [$];

    // A commit while busy is refused and leaves the held bank alone. The
    // commit waits for the initial clear, during which the core would take it.
    wait_cycles(2 * CLEAR_CYCLES);
    view = random_view(16);
    view.phase = 8'h20;
    program_view(view);
    commit_view();
    ring_expect(ADDR_CTRL, CTRL_BUSY, "CTRL with a transfer pending");
    refused = random_view(16);
    refused.phase = 8'h99;
    program_view(refused);
    ring_write(ADDR_CTRL, CTRL_COMMIT);
    ring_expect(ADDR_CTRL, CTRL_BUSY | CTRL_COMMIT_ERROR, "CTRL after a refused commit");
    ring_write(ADDR_CTRL, CTRL_FRAME_ERROR | CTRL_BUSY);
    ring_expect(ADDR_CTRL, CTRL_BUSY | CTRL_COMMIT_ERROR, "CTRL after a write with bit 2 clear");
    ring_write(ADDR_CTRL, CTRL_COMMIT_ERROR);
    ring_expect(ADDR_CTRL, CTRL_BUSY, "CTRL after COMMIT_ERROR was cleared");

    set_stalls(10, 2, 10, 2);
    frames.push_back(random_frame(16));
    send_to_all(frames[0]);
    wait_started(frames[0]);

    // Phase change between back-to-back frames, with staging written after the commit
    wait_not_busy();
    view = random_view(16);
    view.phase = 8'he0;
    program_view(view);
    commit_view();
    ring_write(ADDR_PHASE, 16'h0055);
    ring_write(ADDR_GAIN, 16'($urandom));
    frames.push_back(random_frame(16));
    send_to_all(frames[1]);

    // Framing faults in the next frame
    frames.push_back(random_frame(16));
    inject_errors[frames[2].id] = 1'b1;
    send_to_all(frames[2]);
    wait_done();
    wait_cycles(200);
    check_counters(1'b1);
    ring_write(ADDR_CTRL, CTRL_COMMIT_ERROR | CTRL_BUSY);
    ring_expect(ADDR_CTRL, CTRL_FRAME_ERROR, "CTRL after a write with bit 3 clear");
    ring_write(ADDR_CTRL, CTRL_FRAME_ERROR);
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after FRAME_ERROR was cleared");

    // Commit 0 to 6 ring cycles after a core reset ends
    for (int delay = 0; delay <= 6; delay++) begin
      commit_after_core_reset(delay);
    end
    check_counters(1'b0);
  endtask

  // A commit that meets the resend after a core reset is either accepted, and
  // its transfer serves as the resend, or refused with COMMIT_ERROR while the
  // resend carries the old set. The first frame after the reset must take the
  // set that CTRL reports, whole.
  task automatic commit_after_core_reset(int delay);
    params_t   old_view;
    params_t   new_view;
    params_t   expected;
    bit [15:0] value;
    dibr_frame frame;

    wait_done();
    wait_not_busy();
    old_view = tracker.held;
    new_view = random_view(16);
    while (new_view == old_view) begin
      new_view = random_view(16);
    end
    program_view(new_view);

    core_reset_pulse(3);
    repeat (delay) @(posedge ring_clk);
    ring_write(ADDR_CTRL, CTRL_COMMIT);
    ring_read(ADDR_CTRL, value);
    if (value[2] === 1'b1) begin
      expected = old_view;
      $display("commit %0d ring cycles after the core reset: refused, the resend carries the old set", delay);
    end else if (value[2] === 1'b0) begin
      expected = new_view;
      $display("commit %0d ring cycles after the core reset: accepted and captured as the resend", delay);
    end else begin
      fail($sformatf("CTRL reads %04h after a commit that met the resend", value));
      return;
    end

    wait_not_busy();
    if (value[2] === 1'b1) begin
      ring_write(ADDR_CTRL, CTRL_COMMIT_ERROR);
    end
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after the resend");
    tracker.held     = expected;
    tracker.captured = expected;
    tracker.pending  = 1'b0;
    frame = random_frame(16);
    send_to_all(frame);
    wait_done();
  endtask

  task automatic test_edges();
    params_t   views [4];
    params_t   defaults;
    dibr_frame frame;

    defaults = reset_params();

    views[0] = random_view(16);
    views[0].gain          = 16'h7fff;
    views[0].zero_parallax = 8'd100;
    views[0].disp_limit    = 6'd10;
    views[0].weights       = defaults.weights;

    views[1] = random_view(16);
    views[1].gain          = 16'h0100;
    views[1].zero_parallax = 8'h80;
    views[1].disp_limit    = 6'd63;
    views[1].phase         = 8'h00;
    views[1].conf_scale    = 8'hff;

    views[2] = random_view(16);
    views[2].gain       = 16'h8000;
    views[2].disp_limit = 6'd5;
    views[2].phase      = 8'hff;
    views[2].conf_scale = 8'h00;
    views[2].weights    = '0;

    views[3] = random_view(16);
    views[3].gain          = 16'h0040;
    views[3].zero_parallax = 8'h80;
    views[3].disp_limit    = 6'd61;
    views[3].conf_scale    = 8'h30;
    for (int k = 0; k < 8; k++) begin
      views[3].weights[k] = 8'h00;
    end

    set_stalls(5, 0, 10, 0);
    for (int k = 0; k < 4; k++) begin
      program_view(views[k]);
      commit_view();
      frame = new_frame(16);
      fill_edges(frame);
      send_to_all(frame);
      wait_started(frame);
    end
    wait_done();
    check_counters(1'b0);
  endtask

  task automatic test_registers();
    bit [7:0]  addresses [$];
    bit [7:0]  unused [$];
    bit [31:0] words [$];
    bit [15:0] value;
    params_t   view;
    dibr_frame frame;

    // Reset values
    ring_expect(ADDR_CTRL, 16'h0, "CTRL reset value");
    ring_expect(ADDR_FRAME_COUNT, 16'h0, "FRAME_COUNT reset value");
    check_staging("reset value");
    unused = '{8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h20, 8'h3f, 8'h80, 8'hff};
    foreach (unused[i]) begin
      ring_expect(unused[i], 16'h0, "unused address");
    end

    // Every register with random data, read back
    parameter_addresses(addresses);
    foreach (addresses[i]) begin
      ring_write(addresses[i], 16'($urandom));
    end
    check_staging("read back");
    foreach (unused[i]) begin
      ring_write(unused[i], 16'($urandom));
      ring_expect(unused[i], 16'h0, "unused address after a write");
    end
    ring_write(ADDR_FRAME_COUNT, 16'($urandom));
    ring_expect(ADDR_FRAME_COUNT, 16'h0, "FRAME_COUNT after a write");
    ring_write(ADDR_CTRL, CTRL_BUSY);
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after a write to BUSY");

    // A read in the cycle after a write sees it
    for (int k = 0; k < 4; k++) begin
      words.delete();
      value = 16'($urandom);
      words.push_back(ring_word(OP_WRITE, STATION, addresses[k], value));
      words.push_back(ring_word(OP_READ, STATION, addresses[k], 16'h0));
      ring_burst(words);
      tracker.write(addresses[k], value);
      if (ring_seen.size() == 2 && ring_seen[1][15:0] !== parameter_read(tracker.staging, addresses[k])) begin
        fail($sformatf("read after write of address %02h gave %04h", addresses[k], ring_seen[1][15:0]));
      end
    end

    // Words for other stations and other operations pass unchanged
    words.delete();
    words.push_back(ring_word(OP_WRITE, 6'h06, ADDR_PHASE, 16'($urandom)));
    words.push_back(ring_word(OP_READ, 6'h04, ADDR_GAIN, 16'($urandom)));
    words.push_back(ring_word(OP_READ, 6'h3f, ADDR_CTRL, 16'($urandom)));
    words.push_back(ring_word(OP_RESPONSE, STATION, ADDR_PHASE, 16'($urandom)));
    words.push_back(ring_word(OP_IDLE, STATION, ADDR_PHASE, 16'($urandom)));
    words.push_back(ring_word(OP_WRITE, 6'h25, ADDR_CTRL, CTRL_COMMIT));
    ring_burst(words);
    check_staging("after foreign words");
    ring_expect(ADDR_CTRL, 16'h0, "CTRL after foreign words");

    // One frame with the random view
    view = random_view(random_lines_register());
    program_view(view);
    commit_view();
    set_stalls(10, 0, 10, 0);
    frame = random_frame(effective_lines(view.lines));
    send_to_all(frame);
    wait_done();
    check_counters(1'b0);
  endtask

  task automatic test_power_up();
    params_t   view;
    dibr_frame frame;
    dibr_frame frames [$];
    int        first_lines;
    int        waited;

    // Committed view before the first frame
    view = random_view(16);
    program_view(view);
    commit_view();
    set_stalls(5, 0, 5, 0);
    frame = random_frame(16);
    send_to_all(frame);
    wait_done();
    check_counters(1'b0);

    // Both resets while the fabric streams hold the sof beat of the next frame
    // and the west stream is inside the current one. The held beats are
    // discarded, so the west stream drops that frame and the one after starts.
    set_stalls(0, 0, 0, 0);
    valid_percent[UP] = 30;
    for (int k = 0; k < 3; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[k]);
    end
    waited = 0;
    while (!(sof_taken(frames[1]) == 3'b110 && beats_taken(UP, frames[0]) > HOLD_BEATS) && waited < 30000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 30000) begin
      fail("testbench: the fabric streams never held the sof beat of the next frame");
    end
    $display("both resets with the fabric holding frame %0d and the up stream at beat %0d of frame %0d",
             frames[1].id, beats_taken(UP, frames[0]), frames[0].id);
    both_resets_pulse(BOTH_RESETS_MIN_NS);
    program_view(view);
    commit_view();
    valid_percent[UP] = 100;
    wait_done();
    check_counters(1'b0);

    // The shortest reset of both domains also clears the held bank
    view = random_view(16);
    program_view(view);
    commit_view();
    both_resets_pulse(BOTH_RESETS_MIN_NS);
    for (int k = 0; k < 10; k++) begin
      ring_expect(ADDR_CTRL, 16'h0, "CTRL after the shortest reset of both domains");
    end
    ring_expect(ADDR_FRAME_COUNT, 16'h0, "FRAME_COUNT after the shortest reset of both domains");
    check_staging("reset value after the shortest reset of both domains");

    // Power-up again with no commit: the first frame takes the reset values
    first_lines = lines_checked;
    power_up();
    check_staging("reset value after power-up");
    frame = random_frame(effective_lines(reset_params().lines));
    send_to_all(frame);
    while (lines_checked < first_lines + 12) begin
      wait_cycles(1);
    end
    $display("first %0d lines of the reset-value frame checked", lines_checked - first_lines);
    ring_expect(ADDR_FRAME_COUNT, 16'(frames_started), "FRAME_COUNT in the reset-value frame");
  endtask

  task automatic test_east_hold();
    params_t   view;
    dibr_frame frames [$];

    // Back-to-back frames, the east port held at the end of the first two
    view = random_view(16);
    program_view(view);
    commit_view();
    set_stalls(0, 0, 0, 0);
    for (int k = 0; k < 3; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[k]);
      if (k < 2) begin
        hold_tail[frames[k].id] = 1'b1;
      end
    end
    wait_done();
    check_counters(1'b0);
  endtask

  // A time within a clock period, at neither edge
  function automatic real off_edge_time(real period_ns);
    real offset;
    offset = 0.01 + real'($urandom_range(int'(period_ns * 100.0) - 2)) / 100.0;
    if (offset > period_ns / 2.0 - 0.005 && offset < period_ns / 2.0 + 0.005) begin
      offset += 0.02;
    end
    return offset;
  endfunction

  task automatic ring_reset_off_edge(int hold_cycles, real fall_ns, real rise_ns);
    @(posedge ring_clk);
    #(fall_ns);
    ring_reset_assert();
    repeat (hold_cycles) @(posedge ring_clk);
    #(rise_ns);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Ring reset at offset_ns from the edge that handles a commit, which is
  // edge 1, edge 2 or a later edge of the reset. The held bank must then hold
  // the old or the new commit whole, which the first frame after a core reset
  // shows.
  task automatic commit_edge_reset(real offset_ns);
    params_t   old_view;
    params_t   new_view;
    dibr_frame frame;
    realtime   commit_ns;

    wait_done();
    wait_not_busy();
    old_view = tracker.captured;
    new_view = random_view(16);
    program_view(new_view);

    // Where the pin falls exactly at a ring_clk edge, the first stage may or
    // may not take it there, so the commit word may or may not be forwarded.
    @(posedge ring_clk);
    commit_ns = $realtime + 3.0 * RING_PERIOD_NS;
    if (offset_ns != 0.0 && offset_ns == RING_PERIOD_NS * $floor(offset_ns / RING_PERIOD_NS)) begin
      ring_skip_ns = commit_ns + RING_PERIOD_NS / 2.0;
    end
    fork
      begin
        #(2.0 * RING_PERIOD_NS + DRIVE_DELAY_NS);
        ring_in_valid = 1'b1;
        ring_in_data  = ring_word(OP_WRITE, STATION, ADDR_CTRL, CTRL_COMMIT);
        #(RING_PERIOD_NS);
        ring_in_valid = 1'b0;
        ring_in_data  = $urandom;
      end
      begin
        #(3.0 * RING_PERIOD_NS + offset_ns);
        ring_reset_assert();
      end
    join
    repeat (3) @(negedge ring_clk);
    #(off_edge_time(RING_PERIOD_NS / 2.0));
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    tracker.held = old_view;
    core_reset_pulse(3, off_edge_time(core_period_ns), off_edge_time(core_period_ns));
    either_views.push_back(old_view);
    either_views.push_back(new_view);
    frame = random_frame(16);
    send_to_all(frame);
    wait_done();
    if (last_winner == new_view) begin
      $display("ring reset %0.2f ns from the commit edge: the held bank has the new commit", offset_ns);
    end else if (last_winner == old_view) begin
      $display("ring reset %0.2f ns from the commit edge: the held bank has the old commit", offset_ns);
    end
    tracker.held     = last_winner;
    tracker.captured = last_winner;
  endtask

  task automatic test_reset_async();
    params_t   view;
    dibr_frame frames [$];
    real       core_falls [4];
    real       core_rises [4];
    real       ring_falls [4];
    real       ring_rises [4];
    real       offsets [10];

    // Pin edges just after a clock edge, just before the next, at random and
    // just after the falling edge
    core_falls[0] = 0.01;
    core_rises[0] = core_period_ns - 0.01;
    core_falls[1] = core_period_ns - 0.01;
    core_rises[1] = 0.01;
    core_falls[2] = off_edge_time(core_period_ns);
    core_rises[2] = off_edge_time(core_period_ns);
    core_falls[3] = core_period_ns / 2.0 + 0.01;
    core_rises[3] = off_edge_time(core_period_ns);
    ring_falls[0] = 0.01;
    ring_rises[0] = RING_PERIOD_NS - 0.01;
    ring_falls[1] = RING_PERIOD_NS - 0.01;
    ring_rises[1] = 0.01;
    ring_falls[2] = off_edge_time(RING_PERIOD_NS);
    ring_rises[2] = off_edge_time(RING_PERIOD_NS);
    ring_falls[3] = RING_PERIOD_NS / 2.0 + 0.01;
    ring_rises[3] = off_edge_time(RING_PERIOD_NS);
    offsets = '{-100.01, -100.0, -99.99, -50.01, -50.0, -49.99, -0.01, 0.0, 0.01, 5.0};

    view = random_view(16);
    program_view(view);
    commit_view();
    set_stalls(10, 0, 10, 0);
    ring_host_on = 1'b1;

    // Core reset alone, with the ring host running
    for (int k = 0; k < 4; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[$]);
      wait_beats(UP, frames[$], 200 + int'($urandom_range(3000)));
      $display("core reset falls %0.2f ns and rises %0.2f ns after a core_clk edge", core_falls[k], core_rises[k]);
      core_reset_pulse(2 + int'($urandom_range(4)), core_falls[k], core_rises[k]);
    end
    frames.push_back(random_frame(16));
    send_to_all(frames[$]);
    wait_done();

    // Ring reset alone, with frames in flight
    for (int k = 0; k < 2; k++) begin
      frames.push_back(random_frame(16));
      send_to_all(frames[$]);
    end
    wait_started(frames[$ - 1]);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(200 + int'($urandom_range(1000)));
      $display("ring reset falls %0.2f ns and rises %0.2f ns after a ring_clk edge", ring_falls[k], ring_rises[k]);
      ring_reset_off_edge(2 + int'($urandom_range(2)), ring_falls[k], ring_rises[k]);
    end
    wait_done();
    ring_host_stop();
    check_staging("staging after ring resets");
    check_counters(1'b0);

    // Ring reset at the edge of a commit
    set_stalls(0, 0, 0, 0);
    foreach (offsets[i]) begin
      commit_edge_reset(offsets[i]);
    end
    check_counters(1'b0);
    $display("%0d of %0d changes of the core ports and %0d of %0d of the ring output were off their clock edge",
             core_off_edge, core_changes, ring_off_edge, ring_changes);
    if (core_changes == 0 || ring_changes == 0) begin
      fail("the output monitor saw no change");
    end
  endtask

  task automatic test_receding();
    params_t   view;
    dibr_frame frames [4];
    int        gains [4];
    int        steps [4];
    string     labels [4];
    real       rates [4];
    real       worst;

    // Gradient = depth step per sample / 4 x gain / 256, here 0.199, 0.191,
    // 0.211 and 0.111. Each ramp restarts at depth 254 before it reaches 1.
    gains  = '{51, 49, 54, 19};
    steps  = '{4, 4, 4, 6};
    labels = '{"0.20", "0.19", "0.21", "1/9"};
    set_stalls(0, 0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      view = random_view(24);
      view.gain          = 16'(gains[k]);
      view.zero_parallax = 8'h80;
      view.disp_limit    = 6'd61;
      program_view(view);
      commit_view();
      frames[k] = new_frame(24);
      fill_ramps(frames[k], 254, -steps[k], 252 / steps[k] + 1);
      send_to_all(frames[k]);
      wait_started(frames[k]);
    end
    wait_done();

    worst = 4.0;
    for (int k = 0; k < 4; k++) begin
      if (frame_steady_cycles[frames[k].id] == 0) begin
        fail($sformatf("receding %s measured no steady-state cycles", labels[k]));
        return;
      end
      rates[k] = real'(frame_steady_pixels[frames[k].id]) / real'(frame_steady_cycles[frames[k].id]);
      $display("receding %s pixels_per_clock %0.2f", labels[k], rates[k]);
      if (rates[k] < worst) begin
        worst = rates[k];
      end
    end
    $display("FIGURE pixels_per_clock %0.2f", worst);
    for (int k = 0; k < 4; k++) begin
      if (rates[k] < RECEDING_GOAL) begin
        fail($sformatf("receding %s runs at %0.2f pixels per clock, below %0.1f", labels[k], rates[k], RECEDING_GOAL));
      end
      if (rates[k] < RECEDING_FULL) begin
        fail($sformatf("receding %s runs at %0.2f pixels per clock, below the full rate bound %0.2f",
                       labels[k], rates[k], RECEDING_FULL));
      end
    end
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 9.615;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    void'($urandom(seed));

    tracker = new();
    last_winner = reset_params();
    for (int s = 0; s < 3; s++) begin
      send_index[s]        = 0;
      beat_index[s]        = 0;
      presenting[s]        = 1'b0;
      gap_left[s]          = 0;
      align_index[s]       = 0;
      gap_percent[s]       = 0;
      long_gap_permille[s] = 0;
      valid_percent[s]     = 100;
      early_reported[s]    = 1'b0;
    end
    for (int id = 0; id < MAX_FRAMES; id++) begin
      start_state[id]         = STATE_NONE;
      inject_errors[id]       = 1'b0;
      hold_tail[id]           = 1'b0;
      frame_steady_cycles[id] = 0;
      frame_steady_pixels[id] = 0;
      for (int s = 0; s < 3; s++) begin
        present_cycle[id][s] = 0;
        presented[id][s]     = 1'b0;
      end
    end
    $display("test %s seed %0d core_clk %0.3f ns ring_clk %0.1f ns", test_name, seed, core_period_ns,
             RING_PERIOD_NS);
    settings_ready = 1'b1;

    #(CHANGE_DELAY_NS);
    power_up();
    edge_checking = 1'b1;

    // Later rounds repeat the test from the next seed, without a new power-up
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        void'($urandom(seed + round));
        $display("round %0d, seed %0d", round + 1, seed + round);
      end
      case (test_name)
        "workload":    test_workload();
        "stalls":      test_stalls();
        "banks":       test_banks();
        "core_reset":  test_core_reset();
        "ring_reset":  test_ring_reset();
        "commit":      test_commit();
        "edges":       test_edges();
        "registers":   test_registers();
        "power_up":    test_power_up();
        "east_hold":   test_east_hold();
        "reset_async": test_reset_async();
        "receding":    test_receding();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
    end

    $display("%s: %0d frames, %0d lines and %0d east beats checked", test_name, frames_checked, lines_checked,
             beats_checked);
    if (beats_checked == 0) begin
      fail("no east beat was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
