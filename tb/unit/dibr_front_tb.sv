// =============================================================================
// dibr_front_tb.sv
// Unit testbench of the front end against the projection model
// =============================================================================

`timescale 1ns / 1ps

// -----------------------------------------------------------------------------
// Front end wrapper
// -----------------------------------------------------------------------------

module dibr_front_wrap #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 keep_rst_n,
  input  logic                 test_enable,
  input  logic [95:0]          up_data,
  input  logic                 up_sof,
  input  logic                 up_eol,
  input  logic                 up_valid,
  input  logic [1:0]           up_frame,
  output logic                 up_ready,
  input  logic [63:0]          fab_depth_data,
  input  logic                 fab_depth_sof,
  input  logic                 fab_depth_valid,
  input  logic [1:0]           fab_depth_frame,
  output logic                 fab_depth_ready,
  input  logic [31:0]          fab_vec_data,
  input  logic                 fab_vec_sof,
  input  logic                 fab_vec_valid,
  input  logic [1:0]           fab_vec_frame,
  output logic                 fab_vec_ready,
  input  logic                 clear_busy,
  input  logic [7:0]           param_phase,
  input  logic [15:0]          param_gain,
  input  logic [7:0]           param_zero_parallax,
  input  logic [5:0]           param_disp_limit,
  input  logic [10:0]          param_lines,
  input  logic [7:0]           param_conf_scale,
  output logic                 frame_go,
  output logic                 frame_error_event,
  output logic                 spl_valid,
  input  logic                 spl_ready,
  output logic [LANES-1:0]     spl_lane_valid,
  output logic [10*LANES-1:0]  spl_column,
  output logic [8*LANES-1:0]   spl_depth,
  output logic [24*LANES-1:0]  spl_color,
  output logic                 spl_sof,
  output logic                 spl_eol,
  output logic [1:0]           spl_frame
);

  logic                depth_hold;
  logic [1:0]          depth_hold_frame;
  logic                vec_hold;
  logic [1:0]          vec_hold_frame;
  logic                depth_error;
  logic                vec_error;
  logic                depth_drop;
  logic                vec_drop;
  logic                pix_valid;
  logic                pix_ready;
  logic [24*LANES-1:0] pix_color;
  logic                pix_sof;
  logic                pix_eol;
  logic [1:0]          pix_frame;
  logic [3:0]          win_wr_en;
  logic [8:0]          win_wr_addr;
  logic [31:0]         win_wr_data;
  logic                vec_wr_en;
  logic [7:0]          vec_wr_addr;
  logic [31:0]         vec_wr_data;
  logic                proj_epoch;
  logic [8:0]          read_row;
  logic [7:0]          vec_row;
  logic                fab_epoch;
  logic [9:0]          rows_ready;
  logic [8:0]          vec_rows_ready;
  logic                dep_valid;
  logic                dep_ready;
  logic                dep_first;
  logic [8*LANES-1:0]  dep_depth;

  dibr_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .keep_rst_n        (keep_rst_n),
    .test_enable       (test_enable),
    .up_data           (up_data),
    .up_sof            (up_sof),
    .up_eol            (up_eol),
    .up_valid          (up_valid),
    .up_frame          (up_frame),
    .up_ready          (up_ready),
    .clear_busy        (clear_busy),
    .param_lines       (param_lines[10:3]),
    .depth_hold        (depth_hold),
    .depth_hold_frame  (depth_hold_frame),
    .vec_hold          (vec_hold),
    .vec_hold_frame    (vec_hold_frame),
    .depth_error       (depth_error),
    .vec_error         (vec_error),
    .frame_go          (frame_go),
    .depth_drop        (depth_drop),
    .vec_drop          (vec_drop),
    .frame_error_event (frame_error_event),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_color         (pix_color),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_frame         (pix_frame)
  );

  dibr_fabric #(
    .LANES (LANES)
  ) u_fabric (
    .clk              (clk),
    .rst_n            (rst_n),
    .keep_rst_n       (keep_rst_n),
    .test_enable      (test_enable),
    .fab_depth_data   (fab_depth_data),
    .fab_depth_sof    (fab_depth_sof),
    .fab_depth_valid  (fab_depth_valid),
    .fab_depth_frame  (fab_depth_frame),
    .fab_depth_ready  (fab_depth_ready),
    .fab_vec_data     (fab_vec_data),
    .fab_vec_sof      (fab_vec_sof),
    .fab_vec_valid    (fab_vec_valid),
    .fab_vec_frame    (fab_vec_frame),
    .fab_vec_ready    (fab_vec_ready),
    .clear_busy       (clear_busy),
    .param_lines      (param_lines[10:3]),
    .frame_go         (frame_go),
    .depth_drop       (depth_drop),
    .vec_drop         (vec_drop),
    .depth_hold       (depth_hold),
    .depth_hold_frame (depth_hold_frame),
    .vec_hold         (vec_hold),
    .vec_hold_frame   (vec_hold_frame),
    .depth_error      (depth_error),
    .vec_error        (vec_error),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .vec_wr_en        (vec_wr_en),
    .vec_wr_addr      (vec_wr_addr),
    .vec_wr_data      (vec_wr_data),
    .proj_epoch       (proj_epoch),
    .read_row         (read_row),
    .vec_row          (vec_row),
    .fab_epoch        (fab_epoch),
    .rows_ready       (rows_ready),
    .vec_rows_ready   (vec_rows_ready)
  );

  dibr_project #(
    .LANES (LANES)
  ) u_project (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .param_phase      (param_phase),
    .param_conf_scale (param_conf_scale),
    .param_lines      (param_lines[10:3]),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data      (win_wr_data),
    .vec_wr_en        (vec_wr_en),
    .vec_wr_addr      (vec_wr_addr),
    .vec_wr_data      (vec_wr_data),
    .fab_epoch        (fab_epoch),
    .rows_ready       (rows_ready),
    .vec_rows_ready   (vec_rows_ready),
    .proj_epoch       (proj_epoch),
    .read_row         (read_row),
    .vec_row          (vec_row),
    .dep_valid        (dep_valid),
    .dep_ready        (dep_ready),
    .dep_first        (dep_first),
    .dep_depth        (dep_depth)
  );

  dibr_disparity #(
    .LANES (LANES)
  ) u_disparity (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .param_gain          (param_gain),
    .param_zero_parallax (param_zero_parallax),
    .param_disp_limit    (param_disp_limit),
    .dep_valid           (dep_valid),
    .dep_ready           (dep_ready),
    .dep_first           (dep_first),
    .dep_depth           (dep_depth),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_color           (pix_color),
    .pix_sof             (pix_sof),
    .pix_eol             (pix_eol),
    .pix_frame           (pix_frame),
    .spl_valid           (spl_valid),
    .spl_ready           (spl_ready),
    .spl_lane_valid      (spl_lane_valid),
    .spl_column          (spl_column),
    .spl_depth           (spl_depth),
    .spl_color           (spl_color),
    .spl_sof             (spl_sof),
    .spl_eol             (spl_eol),
    .spl_frame           (spl_frame)
  );

endmodule

// -----------------------------------------------------------------------------
// Testbench
// -----------------------------------------------------------------------------

module dibr_front_tb;

  parameter int LANES = 4;

  localparam int BEATS_PER_LINE = 1024 / LANES;

  typedef struct {
    int lines;
    int phase;
    int gain;
    int zero_parallax;
    int limit;
    int conf_scale;
  } params_t;

  typedef struct {
    int      id;
    params_t params;
  } frame_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and signals
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic keep_rst_n = 1'b0;
  logic clear_busy = 1'b1;

  always #4.8075 clk = !clk;

  logic [95:0]         up_data;
  logic                up_sof;
  logic                up_eol;
  logic                up_valid;
  logic [1:0]          up_frame;
  logic                up_ready;
  logic [63:0]         fab_depth_data;
  logic                fab_depth_sof;
  logic                fab_depth_valid;
  logic [1:0]          fab_depth_frame;
  logic                fab_depth_ready;
  logic [31:0]         fab_vec_data;
  logic                fab_vec_sof;
  logic                fab_vec_valid;
  logic [1:0]          fab_vec_frame;
  logic                fab_vec_ready;
  logic [7:0]          param_phase;
  logic [15:0]         param_gain;
  logic [7:0]          param_zero_parallax;
  logic [5:0]          param_disp_limit;
  logic [10:0]         param_lines;
  logic [7:0]          param_conf_scale;
  logic                frame_go;
  logic                frame_error_event;
  logic                spl_valid;
  logic                spl_ready;
  logic [LANES-1:0]    spl_lane_valid;
  logic [10*LANES-1:0] spl_column;
  logic [8*LANES-1:0]  spl_depth;
  logic [24*LANES-1:0] spl_color;
  logic                spl_sof;
  logic                spl_eol;
  logic [1:0]          spl_frame;

  dibr_front_wrap #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .keep_rst_n          (keep_rst_n),
    .test_enable         (1'b0),
    .up_data             (up_data),
    .up_sof              (up_sof),
    .up_eol              (up_eol),
    .up_valid            (up_valid),
    .up_frame            (up_frame),
    .up_ready            (up_ready),
    .fab_depth_data      (fab_depth_data),
    .fab_depth_sof       (fab_depth_sof),
    .fab_depth_valid     (fab_depth_valid),
    .fab_depth_frame     (fab_depth_frame),
    .fab_depth_ready     (fab_depth_ready),
    .fab_vec_data        (fab_vec_data),
    .fab_vec_sof         (fab_vec_sof),
    .fab_vec_valid       (fab_vec_valid),
    .fab_vec_frame       (fab_vec_frame),
    .fab_vec_ready       (fab_vec_ready),
    .clear_busy          (clear_busy),
    .param_phase         (param_phase),
    .param_gain          (param_gain),
    .param_zero_parallax (param_zero_parallax),
    .param_disp_limit    (param_disp_limit),
    .param_lines         (param_lines),
    .param_conf_scale    (param_conf_scale),
    .frame_go            (frame_go),
    .frame_error_event   (frame_error_event),
    .spl_valid           (spl_valid),
    .spl_ready           (spl_ready),
    .spl_lane_valid      (spl_lane_valid),
    .spl_column          (spl_column),
    .spl_depth           (spl_depth),
    .spl_color           (spl_color),
    .spl_sof             (spl_sof),
    .spl_eol             (spl_eol),
    .spl_frame           (spl_frame)
  );

  // ---------------------------------------------------------------------------
  // Frame contents
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c,
                                      int unsigned d, int unsigned e);
    int unsigned h;
    h = seed * 32'h9E3779B1;
    h = (h ^ a) * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = (h ^ b) * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    h = (h ^ c) * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = (h ^ d) * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    h = (h ^ e) * 32'h85EBCA6B;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic params_t frame_params(int id);
    params_t     p;
    int unsigned r0;
    int unsigned r1;
    int          line_choice [5] = '{16, 20, 24, 31, 5};
    r0 = mix(id, 100, 0, 0, 0);
    r1 = mix(id, 101, 0, 0, 0);
    p.lines = line_choice[r0 % 5];
    case ((r0 >> 4) & 3)
      0:       p.phase = 0;
      1:       p.phase = 255;
      default: p.phase = (r0 >> 8) & 255;
    endcase
    case ((r1 >> 2) & 3)
      0:       p.gain = 256;
      1:       p.gain = int'($signed(16'(r1 >> 16)));
      default: p.gain = int'((r1 >> 16) & 2047) - 1024;
    endcase
    p.zero_parallax = (r0 >> 16) & 255;
    p.limit         = (r0 >> 24) & 63;
    p.conf_scale    = (r1 & 3) == 0 ? 16 : ((r1 >> 4) & 255);
    return p;
  endfunction

  function automatic int effective_lines(int lines);
    int el;
    el = lines & 32'h7F8;
    return (el < 16) ? 16 : el;
  endfunction

  function automatic int depth_sample(int id, int stripe, int map, int row, int sample);
    return int'(mix(id, 1, stripe * 2 + map, row, sample) & 255);
  endfunction

  function automatic int unsigned vector_word(int id, int stripe, int block_row, int column);
    int unsigned r0;
    int unsigned r1;
    int          conf;
    int          vx;
    int          vy;
    r0 = mix(id, 2, stripe, block_row, column);
    r1 = mix(id, 3, stripe, block_row, column);
    case (r0 & 3)
      0:       conf = 0;
      1:       conf = 255;
      default: conf = (r0 >> 8) & 255;
    endcase
    if (((r0 >> 4) & 7) == 0) begin
      vx = int'(r1 & 8191) - 4096;
    end else begin
      vx = int'(r1 & 255) - 128;
    end
    if (((r0 >> 7) & 7) == 0) begin
      vy = int'((r1 >> 13) & 2047) - 1024;
    end else begin
      vy = int'((r1 >> 13) & 127) - 64;
    end
    return {8'(conf), 11'(vy), 13'(vx)};
  endfunction

  function automatic int unsigned pixel_color(int id, int stripe, int line, int column);
    return mix(id, 4, stripe, line, column) & 32'hFFFFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Projection and disparity model
  // ---------------------------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int bilinear(int id, int stripe, int map, int u, int v, int low, int high);
    int uc;
    int i;
    int f;
    int i1;
    int vc;
    int j;
    int g;
    int j1;
    int t0;
    int t1;
    uc = clamp(u, 0, 4080);
    i  = uc >> 4;
    f  = uc & 15;
    i1 = (i + 1 > 255) ? 255 : i + 1;
    vc = clamp(v, 16 * low, 16 * high);
    j  = vc >> 4;
    g  = vc & 15;
    j1 = (j + 1 > high) ? high : j + 1;
    t0 = depth_sample(id, stripe, map, j, i) * (16 - f) + depth_sample(id, stripe, map, j, i1) * f;
    t1 = depth_sample(id, stripe, map, j1, i) * (16 - f) + depth_sample(id, stripe, map, j1, i1) * f;
    return (t0 * (16 - g) + t1 * g + 128) >> 8;
  endfunction

  function automatic int projected_depth(int id, params_t p, int stripe, int line, int column);
    int unsigned word;
    int          conf;
    int          vx;
    int          vy;
    int          shift_ax;
    int          shift_ay;
    int          rows;
    int          row;
    int          low;
    int          high;
    int          depth_a;
    int          depth_b;
    int          ce;
    int          c2;
    int          weight;
    int          blended;
    word     = vector_word(id, stripe, line >> 3, column >> 3);
    conf     = int'(word >> 24);
    vy       = int'($signed(11'(word >> 13)));
    vx       = int'($signed(13'(word)));
    shift_ax = (p.phase * vx + 128) >>> 8;
    shift_ay = (p.phase * vy + 128) >>> 8;
    rows     = effective_lines(p.lines) / 4;
    row      = line >> 2;
    low      = (row - 6 < 0) ? 0 : row - 6;
    high     = (row + 7 > rows - 1) ? rows - 1 : row + 7;
    depth_a  = bilinear(id, stripe, 0, 4 * column - shift_ax, 4 * line - shift_ay, low, high);
    depth_b  = bilinear(id, stripe, 1, 4 * column + (vx - shift_ax), 4 * line + (vy - shift_ay), low, high);
    ce       = (conf * p.conf_scale) >> 4;
    ce       = (ce > 255) ? 255 : ce;
    c2       = ce + (ce >> 7);
    weight   = 32768 + (p.phase - 128) * c2;
    blended  = (depth_a * (65536 - weight) + depth_b * weight + 32768) >> 16;
    return (blended < 1) ? 1 : blended;
  endfunction

  function automatic int disparity(params_t p, int depth);
    int limit;
    limit = (p.limit > 61) ? 61 : p.limit;
    return clamp(((depth - p.zero_parallax) * p.gain + 128) >>> 8, -limit, limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------------------

  bit drivers_on = 1'b0;
  bit up_paused = 1'b0;
  int valid_percent = 80;
  int ready_percent = 80;

  int up_id;
  int up_position;
  int depth_id;
  int depth_position;
  int vec_id;
  int vec_position;

  function automatic int up_frame_beats(int id);
    return 2 * effective_lines(frame_params(id).lines) * 256;
  endfunction

  function automatic int depth_frame_beats(int id);
    return 2 * (effective_lines(frame_params(id).lines) / 4) * 64;
  endfunction

  function automatic int vec_frame_beats(int id);
    return 2 * (effective_lines(frame_params(id).lines) / 8) * 128;
  endfunction

  // Framing faults are injected in every fifth frame of each stream.
  function automatic bit up_fault(int id);
    return (id % 5) == 2;
  endfunction

  function automatic bit depth_fault(int id);
    return (id % 5) == 4;
  endfunction

  function automatic bit vec_fault(int id);
    return (id % 5) == 1;
  endfunction

  task automatic present_up();
    int el;
    int stripe;
    int line;
    int beat;
    el     = effective_lines(frame_params(up_id).lines);
    stripe = up_position / (el * 256);
    line   = (up_position / 256) % el;
    beat   = up_position % 256;
    for (int l = 0; l < 4; l++) begin
      up_data[24*l +: 24] <= 24'(pixel_color(up_id, stripe, line, 4 * beat + l));
    end
    up_sof   <= (up_position == 0);
    up_eol   <= (beat == 255) || (up_fault(up_id) && (up_position == 300));
    up_frame <= 2'(up_id);
    up_valid <= 1'b1;
  endtask

  task automatic present_depth();
    int rows;
    int stripe;
    int row;
    int map;
    int beat;
    rows   = effective_lines(frame_params(depth_id).lines) / 4;
    stripe = depth_position / (rows * 64);
    row    = (depth_position / 64) % rows;
    map    = (depth_position / 32) % 2;
    beat   = depth_position % 32;
    for (int j = 0; j < 8; j++) begin
      fab_depth_data[8*j +: 8] <= 8'(depth_sample(depth_id, stripe, map, row, 8 * beat + j));
    end
    fab_depth_sof   <= (depth_position == 0) || (depth_fault(depth_id) && (depth_position == 40));
    fab_depth_frame <= 2'(depth_id);
    fab_depth_valid <= 1'b1;
  endtask

  task automatic present_vec();
    int blocks;
    int stripe;
    int block_row;
    int column;
    blocks    = effective_lines(frame_params(vec_id).lines) / 8;
    stripe    = vec_position / (blocks * 128);
    block_row = (vec_position / 128) % blocks;
    column    = vec_position % 128;
    fab_vec_data  <= vector_word(vec_id, stripe, block_row, column);
    fab_vec_sof   <= (vec_position == 0) || (vec_fault(vec_id) && (vec_position == 70));
    fab_vec_frame <= 2'(vec_id);
    fab_vec_valid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (!drivers_on) begin
      up_valid <= 1'b0;
    end else begin
      if (up_valid && up_ready) begin
        up_position++;
        if (up_position == up_frame_beats(up_id)) begin
          up_position = 0;
          up_id++;
        end
      end
      if (!up_valid || up_ready) begin
        if (!up_paused && $urandom_range(99) < valid_percent) begin
          present_up();
        end else begin
          up_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!drivers_on) begin
      fab_depth_valid <= 1'b0;
    end else begin
      if (fab_depth_valid && fab_depth_ready) begin
        depth_position++;
        if (depth_position == depth_frame_beats(depth_id)) begin
          depth_position = 0;
          depth_id++;
        end
      end
      if (!fab_depth_valid || fab_depth_ready) begin
        if ($urandom_range(99) < valid_percent) begin
          present_depth();
        end else begin
          fab_depth_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!drivers_on) begin
      fab_vec_valid <= 1'b0;
    end else begin
      if (fab_vec_valid && fab_vec_ready) begin
        vec_position++;
        if (vec_position == vec_frame_beats(vec_id)) begin
          vec_position = 0;
          vec_id++;
        end
      end
      if (!fab_vec_valid || fab_vec_ready) begin
        if ($urandom_range(99) < valid_percent) begin
          present_vec();
        end else begin
          fab_vec_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Captured parameter set
  // ---------------------------------------------------------------------------

  frame_t expected_frames[$];
  int     frames_started = 0;
  int     first_start = -1;

  task automatic drive_params(params_t p);
    param_lines         <= 11'(p.lines);
    param_phase         <= 8'(p.phase);
    param_gain          <= 16'(p.gain);
    param_zero_parallax <= 8'(p.zero_parallax);
    param_disp_limit    <= 6'(p.limit);
    param_conf_scale    <= 8'(p.conf_scale);
  endtask

  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && frame_go) begin
      frame_t started;
      started.id     = up_id;
      started.params = frame_params(up_id);
      if ((depth_id != up_id) || (vec_id != up_id)) begin
        $error("frame_go pairs up frame %0d with depth frame %0d and vector frame %0d",
               up_id, depth_id, vec_id);
        errors++;
      end
      if ((first_start >= 0) && (up_id != first_start)) begin
        $error("first frame after the reset is %0d, expected %0d", up_id, first_start);
        errors++;
      end
      first_start = -1;
      expected_frames.push_back(started);
      frames_started++;
      drive_params(started.params);
    end
  end

  // ---------------------------------------------------------------------------
  // Splat port checker
  // ---------------------------------------------------------------------------

  int     frames_checked = 0;
  int     measure_start = 1000000;
  int     measure_beats = 0;
  int     measure_cycles = 0;
  int     beats_checked = 0;
  int     faults_passed = 0;
  int     fault_events = 0;
  int     idle_cycles = 0;
  bit     in_frame = 1'b0;
  frame_t current;
  int     out_position;

  always @(posedge clk) begin
    if (!rst_n || clear_busy) begin
      if (spl_valid === 1'b1) begin
        $error("spl_valid during reset or clear");
        errors++;
      end
      if ((up_ready === 1'b1) || (fab_depth_ready === 1'b1) || (fab_vec_ready === 1'b1)) begin
        $error("an input ready is high during reset or clear");
        errors++;
      end
    end
    if (rst_n && frame_error_event) begin
      fault_events++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && spl_valid && spl_ready) begin
      int el;
      int stripe;
      int line;
      int beat;
      idle_cycles = 0;
      if (!in_frame) begin
        if (expected_frames.size() == 0) begin
          $error("splat beat with no frame started");
          errors++;
        end else begin
          current      = expected_frames.pop_front();
          in_frame     = 1'b1;
          out_position = 0;
        end
      end
      el     = effective_lines(current.params.lines);
      stripe = out_position / (el * BEATS_PER_LINE);
      line   = (out_position / BEATS_PER_LINE) % el;
      beat   = out_position % BEATS_PER_LINE;
      if ((spl_sof !== (out_position == 0)) || (spl_eol !== (beat == BEATS_PER_LINE - 1))
          || (spl_frame !== 2'(current.id))) begin
        $error("frame %0d stripe %0d line %0d beat %0d: sof %b eol %b frame %0d",
               current.id, stripe, line, beat, spl_sof, spl_eol, spl_frame);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        int x;
        int d;
        int tx;
        bit tx_valid;
        x        = beat * LANES + l;
        d        = projected_depth(current.id, current.params, stripe, line, x);
        tx       = x + disparity(current.params, d);
        tx_valid = (tx >= 0) && (tx <= 1023);
        if ((spl_depth[8*l +: 8] !== 8'(d)) || (spl_lane_valid[l] !== tx_valid)
            || (tx_valid && (spl_column[10*l +: 10] !== 10'(tx)))
            || (spl_color[24*l +: 24] !== 24'(pixel_color(current.id, stripe, line, x)))) begin
          if (errors < 20) begin
            $error("frame %0d stripe %0d line %0d x %0d: depth %0d/%0d column %0d/%0d valid %b/%b color %h/%h",
                   current.id, stripe, line, x, spl_depth[8*l +: 8], d, spl_column[10*l +: 10], tx,
                   spl_lane_valid[l], tx_valid, spl_color[24*l +: 24], pixel_color(current.id, stripe, line, x));
          end
          errors++;
        end
      end
      if (up_fault(current.id) && (out_position == 300 * (4 / LANES))) begin
        faults_passed++;
      end
      beats_checked++;
      out_position++;
      if (out_position == 2 * el * BEATS_PER_LINE) begin
        in_frame = 1'b0;
        frames_checked++;
        if (depth_fault(current.id)) begin
          faults_passed++;
        end
        if (vec_fault(current.id)) begin
          faults_passed++;
        end
      end
    end else begin
      idle_cycles++;
    end
    if (frames_checked >= measure_start) begin
      measure_cycles++;
      if (spl_valid && spl_ready) begin
        measure_beats++;
      end
    end
  end

  always @(posedge clk) begin
    spl_ready <= ($urandom_range(99) < ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Each restart begins with the tail of an older frame, so every stream has
  // to seek, and the streams start up to one frame apart.
  task automatic restart_streams(int base);
    int skew_up;
    int skew_depth;
    int skew_vec;
    skew_up        = $urandom_range(1);
    skew_depth     = $urandom_range(1);
    skew_vec       = $urandom_range(1);
    up_id          = base + skew_up - 1;
    depth_id       = base + skew_depth - 1;
    vec_id         = base + skew_vec - 1;
    up_position    = up_frame_beats(up_id) - 1 - $urandom_range(300);
    depth_position = depth_frame_beats(depth_id) - 1 - $urandom_range(60);
    vec_position   = vec_frame_beats(vec_id) - 1 - $urandom_range(100);
    $display("restart at frame %0d, skews up %0d depth %0d vector %0d",
             base, skew_up, skew_depth, skew_vec);
  endtask

  task automatic core_reset(int cycles, int base);
    #1;
    rst_n      = 1'b0;
    keep_rst_n = 1'b0;
    clear_busy = 1'b1;
    drivers_on = 1'b0;
    restart_streams(base);
    repeat (cycles) @(posedge clk);
    expected_frames.delete();
    in_frame = 1'b0;
    drive_params(frame_params(9999));
    rst_n      <= 1'b1;
    keep_rst_n <= 1'b1;
    @(posedge clk);
    drivers_on = 1'b1;
    repeat (256) @(posedge clk);
    clear_busy <= 1'b0;
  endtask

  // Held sof beat through a reset
  // The fabric streams take the sof beat of frame base and hold it while the
  // west stream is paused. A core reset alone keeps the beat, so frame base
  // starts once the west stream sends it. Both resets together discard it,
  // so the fabric streams seek to frame base + 1 and the west stream drops
  // frame base.
  task automatic held_sof_reset(bit both, int base);
    int target;

    #1;
    rst_n      = 1'b0;
    keep_rst_n = 1'b0;
    clear_busy = 1'b1;
    drivers_on = 1'b0;
    up_paused  = 1'b1;
    up_id          = base;
    depth_id       = base;
    vec_id         = base;
    up_position    = 0;
    depth_position = 0;
    vec_position   = 0;
    repeat (5) @(posedge clk);
    expected_frames.delete();
    in_frame = 1'b0;
    drive_params(frame_params(9999));
    rst_n      <= 1'b1;
    keep_rst_n <= 1'b1;
    @(posedge clk);
    drivers_on = 1'b1;
    repeat (256) @(posedge clk);
    clear_busy <= 1'b0;

    repeat (200) @(posedge clk);
    if ((depth_position == 0) || (vec_position == 0) || (depth_position > 4) || (vec_position > 4)) begin
      $error("fabric streams took %0d and %0d beats of frame %0d, expected 1 to 4", depth_position,
             vec_position, base);
      errors++;
    end
    $display("%s with the fabric streams holding frame %0d (%0d and %0d beats taken)",
             both ? "both resets" : "core reset", base, depth_position, vec_position);

    #1;
    rst_n      = 1'b0;
    keep_rst_n = !both;
    clear_busy = 1'b1;
    repeat (3) @(posedge clk);
    rst_n      <= 1'b1;
    keep_rst_n <= 1'b1;
    repeat (256) @(posedge clk);
    clear_busy <= 1'b0;

    first_start = both ? base + 1 : base;
    up_paused   = 1'b0;
    target      = frames_checked + 1;
    while ((frames_checked < target) && (idle_cycles < 200000)) begin
      @(posedge clk);
    end
    if (first_start >= 0) begin
      $error("no frame started after the reset");
      errors++;
    end
  endtask

  int frame_target = 8;
  int resets = 3;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_target));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));
    up_valid        = 1'b0;
    fab_depth_valid = 1'b0;
    fab_vec_valid   = 1'b0;
    spl_ready       = 1'b0;
    drive_params(frame_params(9999));
    core_reset(5, 10);

    // Resets in the middle of a frame
    for (int r = 0; r < resets; r++) begin
      int wait_cycles;
      wait_cycles = 20000 + $urandom_range(30000);
      valid_percent = 60 + $urandom_range(40);
      ready_percent = 50 + $urandom_range(50);
      repeat (wait_cycles) @(posedge clk);
      core_reset(3 + $urandom_range(20), up_id + 3);
    end

    held_sof_reset(1'b0, up_id + 3);
    held_sof_reset(1'b1, up_id + 3);

    // Settle and count checked frames
    valid_percent = 90;
    ready_percent = 90;
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    measure_start = frames_checked + 1;
    while ((frames_checked < frame_target) && (idle_cycles < 200000)) begin
      @(posedge clk);
    end
    while (in_frame && (idle_cycles < 200000)) begin
      @(posedge clk);
    end

    if (idle_cycles >= 200000) begin
      $error("no splat beat for %0d cycles", idle_cycles);
      errors++;
    end
    if (fault_events < faults_passed) begin
      $error("%0d framing faults passed but %0d events seen", faults_passed, fault_events);
      errors++;
    end
    $display("frames started %0d, checked %0d, beats %0d, framing events %0d (faults passed %0d)",
             frames_started, frames_checked, beats_checked, fault_events, faults_passed);
    if (measure_cycles > 0) begin
      $display("pixels per clock over the last frames: %0.2f",
               real'(measure_beats * LANES) / real'(measure_cycles));
    end
    if (errors == 0) begin
      $display("FRONT PASS");
    end else begin
      $display("FRONT FAIL: %0d errors", errors);
      $fatal(1, "front end testbench failed");
    end
    $finish;
  end

endmodule
