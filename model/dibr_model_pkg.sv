// =============================================================================
// dibr_model_pkg.sv
// Bit-exact reference model of the view interpolator
// =============================================================================

`timescale 1ns/1ps

package dibr_model_pkg;

  // ===========================================================================
  // Geometry
  // ===========================================================================

  localparam int STRIPES       = 2;
  localparam int STRIPE_WIDTH  = 1024;
  localparam int STRIPE_STEP   = 896;
  localparam int LINE_BEATS    = 256;
  localparam int ROW_SAMPLES   = 256;
  localparam int ROW_BEATS     = 32;
  localparam int BLOCK_COLUMNS = 128;
  localparam int DISP_CLAMP    = 61;

  // Frame-level sample and block columns, so that both stripes read one scene
  localparam int FRAME_SAMPLES = STRIPE_STEP / 4 + ROW_SAMPLES;
  localparam int FRAME_BLOCKS  = STRIPE_STEP / 8 + BLOCK_COLUMNS;

  // ===========================================================================
  // Register ring
  // ===========================================================================

  localparam bit [1:0] OP_IDLE     = 2'd0;
  localparam bit [1:0] OP_WRITE    = 2'd1;
  localparam bit [1:0] OP_READ     = 2'd2;
  localparam bit [1:0] OP_RESPONSE = 2'd3;

  localparam bit [7:0] ADDR_CTRL          = 8'h00;
  localparam bit [7:0] ADDR_FRAME_COUNT   = 8'h01;
  localparam bit [7:0] ADDR_PHASE         = 8'h02;
  localparam bit [7:0] ADDR_GAIN          = 8'h03;
  localparam bit [7:0] ADDR_ZERO_PARALLAX = 8'h04;
  localparam bit [7:0] ADDR_DISP_LIMIT    = 8'h05;
  localparam bit [7:0] ADDR_LINES         = 8'h06;
  localparam bit [7:0] ADDR_CONF_SCALE    = 8'h07;
  localparam bit [7:0] ADDR_BACKGROUND_LO = 8'h08;
  localparam bit [7:0] ADDR_BACKGROUND_HI = 8'h09;
  localparam bit [7:0] ADDR_WEIGHT        = 8'h10;

  localparam bit [15:0] CTRL_COMMIT       = 16'h0001;
  localparam bit [15:0] CTRL_BUSY         = 16'h0002;
  localparam bit [15:0] CTRL_COMMIT_ERROR = 16'h0004;
  localparam bit [15:0] CTRL_FRAME_ERROR  = 16'h0008;

  // Core cycles from a commit or a ring reset until the core surely sees it
  localparam longint SYNC_MARGIN = 16;

  typedef struct packed {
    bit [7:0]       phase;
    bit [15:0]      gain;
    bit [7:0]       zero_parallax;
    bit [5:0]       disp_limit;
    bit [10:0]      lines;
    bit [7:0]       conf_scale;
    bit [23:0]      background;
    bit [15:0][7:0] weights;
  } params_t;

  function automatic params_t reset_params();
    params_t p;
    p.phase         = 8'h80;
    p.gain          = 16'h0100;
    p.zero_parallax = 8'h80;
    p.disp_limit    = 6'd61;
    p.lines         = 11'd1080;
    p.conf_scale    = 8'h10;
    p.background    = 24'h0;
    for (int k = 0; k < 16; k++) begin
      p.weights[k] = 8'(255 - 16 * k);
    end
    return p;
  endfunction

  function automatic int effective_lines(bit [10:0] lines);
    int masked;
    masked = int'(lines) & 'h7f8;
    return (masked < 16) ? 16 : masked;
  endfunction

  function automatic bit is_parameter(bit [7:0] address);
    return (address >= ADDR_PHASE && address <= ADDR_BACKGROUND_HI) ||
           (address >= ADDR_WEIGHT && address <= ADDR_WEIGHT + 8'd15);
  endfunction

  function automatic bit [15:0] parameter_read(params_t p, bit [7:0] address);
    if (address >= ADDR_WEIGHT && address <= ADDR_WEIGHT + 8'd15) begin
      return {8'h0, p.weights[address[3:0]]};
    end
    case (address)
      ADDR_PHASE:         return {8'h0, p.phase};
      ADDR_GAIN:          return p.gain;
      ADDR_ZERO_PARALLAX: return {8'h0, p.zero_parallax};
      ADDR_DISP_LIMIT:    return {10'h0, p.disp_limit};
      ADDR_LINES:         return {5'h0, p.lines};
      ADDR_CONF_SCALE:    return {8'h0, p.conf_scale};
      ADDR_BACKGROUND_LO: return p.background[15:0];
      ADDR_BACKGROUND_HI: return {8'h0, p.background[23:16]};
      default:            return 16'h0;
    endcase
  endfunction

  function automatic params_t parameter_write(params_t p, bit [7:0] address, bit [15:0] data);
    params_t q;
    q = p;
    if (address >= ADDR_WEIGHT && address <= ADDR_WEIGHT + 8'd15) begin
      q.weights[address[3:0]] = data[7:0];
    end
    case (address)
      ADDR_PHASE:         q.phase = data[7:0];
      ADDR_GAIN:          q.gain = data;
      ADDR_ZERO_PARALLAX: q.zero_parallax = data[7:0];
      ADDR_DISP_LIMIT:    q.disp_limit = data[5:0];
      ADDR_LINES:         q.lines = data[10:0];
      ADDR_CONF_SCALE:    q.conf_scale = data[7:0];
      ADDR_BACKGROUND_LO: q.background[15:0] = data;
      ADDR_BACKGROUND_HI: q.background[23:16] = data[7:0];
      default:            ;
    endcase
    return q;
  endfunction

  function automatic bit [31:0] ring_word(bit [1:0] op, bit [5:0] station, bit [7:0] address, bit [15:0] data);
    return {op, station, address, data};
  endfunction

  // ===========================================================================
  // Frame contents
  // ===========================================================================

  // Depth rows and vectors are held per stripe. Colors come from a hash of the
  // frame column, so the overlap of the stripes carries equal pixels.
  class dibr_frame;
    int          id;
    bit [1:0]    number;
    int          lines;
    int          rows;
    int          block_rows;
    bit [31:0]   color_key;
    bit [7:0]    depth_a [];
    bit [7:0]    depth_b [];
    bit [31:0]   vectors [];

    function new(int frame_id, bit [1:0] frame_number, int frame_lines, bit [31:0] key);
      id         = frame_id;
      number     = frame_number;
      lines      = frame_lines;
      rows       = frame_lines / 4;
      block_rows = frame_lines / 8;
      color_key  = key;
      depth_a = new[STRIPES * rows * ROW_SAMPLES];
      depth_b = new[STRIPES * rows * ROW_SAMPLES];
      vectors = new[STRIPES * block_rows * BLOCK_COLUMNS];
    endfunction

    function int depth_index(int stripe, int row, int sample);
      return (stripe * rows + row) * ROW_SAMPLES + sample;
    endfunction

    function int vector_index(int stripe, int block_row, int column);
      return (stripe * block_rows + block_row) * BLOCK_COLUMNS + column;
    endfunction

    function int depth(int map, int stripe, int row, int sample);
      if (map == 0) begin
        return depth_a[depth_index(stripe, row, sample)];
      end
      return depth_b[depth_index(stripe, row, sample)];
    endfunction

    function void set_depth(int map, int stripe, int row, int sample, int value);
      if (map == 0) begin
        depth_a[depth_index(stripe, row, sample)] = 8'(value);
      end else begin
        depth_b[depth_index(stripe, row, sample)] = 8'(value);
      end
    endfunction

    function bit [31:0] vector(int stripe, int block_row, int column);
      return vectors[vector_index(stripe, block_row, column)];
    endfunction

    function void set_vector(int stripe, int block_row, int column, bit [31:0] value);
      vectors[vector_index(stripe, block_row, column)] = value;
    endfunction

    virtual function bit [23:0] color(int stripe, int y, int x);
      bit [31:0] h;
      h = color_key ^ (32'(y) * 32'h9e3779b1) ^ (32'(STRIPE_STEP * stripe + x) * 32'h85ebca77);
      h = h ^ (h >> 15);
      h = h * 32'h2c1b3c6d;
      h = h ^ (h >> 12);
      h = h * 32'h297a2d39;
      h = h ^ (h >> 15);
      return h[23:0];
    endfunction
  endclass

  // ===========================================================================
  // Depth projection
  // ===========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int bilinear(dibr_frame frame, int map, int stripe, int u, int v, int low, int high);
    int uc, i, f, i1;
    int vc, j, g, j1;
    int t0, t1;
    uc = clamp(u, 0, 4080);
    i  = uc >> 4;
    f  = uc & 15;
    i1 = (i + 1 > 255) ? 255 : i + 1;
    vc = clamp(v, 16 * low, 16 * high);
    j  = vc >> 4;
    g  = vc & 15;
    j1 = (j + 1 > high) ? high : j + 1;
    t0 = frame.depth(map, stripe, j, i) * (16 - f) + frame.depth(map, stripe, j, i1) * f;
    t1 = frame.depth(map, stripe, j1, i) * (16 - f) + frame.depth(map, stripe, j1, i1) * f;
    return (t0 * (16 - g) + t1 * g + 128) >> 8;
  endfunction

  function automatic int projected_depth(dibr_frame frame, int stripe, int x, int y, params_t p);
    bit [31:0] word;
    int conf, vx, vy, phase;
    int shift_ax, shift_ay, shift_bx, shift_by;
    int row, low, high;
    int depth_a, depth_b;
    int scaled, conf_eff, conf_wide, weight_b, blended;

    word  = frame.vector(stripe, y >> 3, x >> 3);
    conf  = int'(word[31:24]);
    vy    = int'($signed(word[23:13]));
    vx    = int'($signed(word[12:0]));
    phase = int'(p.phase);

    shift_ax = (phase * vx + 128) >>> 8;
    shift_ay = (phase * vy + 128) >>> 8;
    shift_bx = vx - shift_ax;
    shift_by = vy - shift_ay;

    row  = y >> 2;
    low  = (row - 6 < 0) ? 0 : row - 6;
    high = (row + 7 > frame.rows - 1) ? frame.rows - 1 : row + 7;

    depth_a = bilinear(frame, 0, stripe, 4 * x - shift_ax, 4 * y - shift_ay, low, high);
    depth_b = bilinear(frame, 1, stripe, 4 * x + shift_bx, 4 * y + shift_by, low, high);

    scaled    = (conf * int'(p.conf_scale)) >> 4;
    conf_eff  = (scaled > 255) ? 255 : scaled;
    conf_wide = conf_eff + (conf_eff >> 7);
    weight_b  = 32768 + (phase - 128) * conf_wide;
    blended   = (depth_a * (65536 - weight_b) + depth_b * weight_b + 32768) >> 16;
    return (blended < 1) ? 1 : blended;
  endfunction

  // ===========================================================================
  // Disparity
  // ===========================================================================

  function automatic int disparity(int depth, params_t p);
    int limit, gain, raw;
    limit = (int'(p.disp_limit) > DISP_CLAMP) ? DISP_CLAMP : int'(p.disp_limit);
    gain  = int'($signed(p.gain));
    raw   = ((depth - int'(p.zero_parallax)) * gain + 128) >>> 8;
    return clamp(raw, -limit, limit);
  endfunction

  // ===========================================================================
  // Splat and hole fill of one line
  // ===========================================================================

  function automatic void render_line(dibr_frame frame, int stripe, int y, params_t p,
                                      output bit [23:0] line [STRIPE_WIDTH]);
    bit [7:0]  z_depth [STRIPE_WIDTH];
    bit [23:0] z_color [STRIPE_WIDTH];
    int        target, d;
    int        carry_depth;
    bit [23:0] carry_color;
    int        sum_weight;
    int        sum_channel [3];
    int        tap_depth, weight;
    bit [23:0] tap_color;
    bit        tap_present;

    // Splat
    for (int x = 0; x < STRIPE_WIDTH; x++) begin
      z_depth[x] = 8'd0;
      z_color[x] = 24'd0;
    end
    for (int x = 0; x < STRIPE_WIDTH; x++) begin
      d = projected_depth(frame, stripe, x, y, p);
      target = x + disparity(d, p);
      if (target >= 0 && target < STRIPE_WIDTH && d > int'(z_depth[target])) begin
        z_depth[target] = 8'(d);
        z_color[target] = frame.color(stripe, y, x);
      end
    end

    // Hole fill
    carry_depth = 0;
    carry_color = p.background;
    for (int i = 0; i < STRIPE_WIDTH; i++) begin
      if (z_depth[i] != 8'd0) begin
        line[i] = z_color[i];
      end else begin
        sum_weight = 0;
        for (int ch = 0; ch < 3; ch++) begin
          sum_channel[ch] = 0;
        end
        for (int k = -3; k <= 3; k++) begin
          tap_present = 1'b0;
          tap_depth   = 0;
          tap_color   = 24'd0;
          if (k < 0) begin
            tap_present = 1'b1;
            if (i + k >= 0 && z_depth[i + k] != 8'd0) begin
              tap_depth = int'(z_depth[i + k]);
              tap_color = z_color[i + k];
            end else begin
              tap_depth = carry_depth;
              tap_color = carry_color;
            end
          end else if (k > 0 && i + k < STRIPE_WIDTH && z_depth[i + k] != 8'd0) begin
            tap_present = 1'b1;
            tap_depth   = int'(z_depth[i + k]);
            tap_color   = z_color[i + k];
          end
          if (tap_present) begin
            weight = int'(p.weights[tap_depth >> 4]);
            sum_weight += weight;
            for (int ch = 0; ch < 3; ch++) begin
              sum_channel[ch] += weight * int'(tap_color[8 * ch +: 8]);
            end
          end
        end
        if (sum_weight == 0) begin
          line[i] = carry_color;
        end else begin
          for (int ch = 0; ch < 3; ch++) begin
            line[i][8 * ch +: 8] = 8'((sum_channel[ch] + (sum_weight >> 1)) / sum_weight);
          end
        end
      end
      if (z_depth[i] != 8'd0) begin
        carry_depth = int'(z_depth[i]);
        carry_color = z_color[i];
      end
    end
  endfunction

  // ===========================================================================
  // Frame alignment
  // ===========================================================================

  // Stream order is up, depth, vector. The result marks the streams whose
  // held frame is discarded, and is zero when the frame starts.
  function automatic bit [2:0] frame_discards(bit [1:0] up, bit [1:0] depth, bit [1:0] vector);
    bit [1:0] number [3];
    bit [2:0] drop;
    bit [1:0] distance;
    number[0] = up;
    number[1] = depth;
    number[2] = vector;
    drop = 3'b000;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        distance = number[b] - number[a];
        if (distance == 2'd1) begin
          drop[a] = 1'b1;
        end
        if (distance == 2'd2) begin
          drop[0] = 1'b1;
        end
      end
    end
    return drop;
  endfunction

  // Beats of a frame, the sof beat included, that a stream can take before
  // the frame starts
  localparam int HOLD_BEATS = 4;

  typedef enum int {
    RESET_STARTS,
    RESET_LOST,
    RESET_EITHER
  } reset_fate_t;

  // Fate at a core reset alone of a frame that was due to start or running,
  // from the beats of it that each stream had taken (up, depth, vector). The
  // inputs keep every beat they took, so a frame that had not started starts
  // after the clear and one that had started is lost, whichever streams had
  // passed its sof beat on. The ports prove a start only once a stream has
  // taken more than HOLD_BEATS beats, and rule it out only while a stream has
  // not taken the sof beat. Between the two, both fates are allowed.
  function automatic reset_fate_t core_reset_fate(int taken [3]);
    for (int s = 0; s < 3; s++) begin
      if (taken[s] > HOLD_BEATS) begin
        return RESET_LOST;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (taken[s] == 0) begin
        return RESET_STARTS;
      end
    end
    return RESET_EITHER;
  endfunction

  // ===========================================================================
  // Parameter transfer
  // ===========================================================================

  // Mirrors the staging, held and captured sets. Cycle stamps are core cycles.
  // A frame whose start lies too close to a commit or to a ring reset may take
  // either set, and the checker then keeps whichever one the output matches.
  class dibr_view_tracker;
    params_t staging;
    params_t held;
    params_t captured;
    bit      pending;
    bit      unresolved;
    int      unresolved_frame;
    longint  commit_cycle;
    longint  cancel_cycle;

    function new();
      power_up();
    endfunction

    function void power_up();
      staging          = reset_params();
      held             = staging;
      captured         = staging;
      pending          = 1'b0;
      unresolved       = 1'b0;
      unresolved_frame = -1;
      commit_cycle     = 0;
      cancel_cycle     = -1;
    endfunction

    function void write(bit [7:0] address, bit [15:0] data);
      if (is_parameter(address)) begin
        staging = parameter_write(staging, address, data);
      end
    endfunction

    function void commit(longint cycle);
      held         = staging;
      pending      = 1'b1;
      commit_cycle = cycle;
      cancel_cycle = -1;
    endfunction

    function void ring_reset(longint cycle);
      staging = reset_params();
      if (pending && cancel_cycle < 0) begin
        cancel_cycle = cycle;
      end
    endfunction

    // The core asks for the held bank again and takes it during the clear
    function void core_reset();
      captured     = held;
      pending      = 1'b0;
      unresolved   = 1'b0;
      cancel_cycle = -1;
    endfunction

    // present: cycle at which every stream showed its sof beat
    // accept: cycle at which the up sof beat was taken
    function void frame_start(int frame_id, longint present, longint accept, output params_t candidates[$],
                              output bit inherit);
      bit sure_capture;
      bit sure_miss;
      candidates.delete();
      inherit = 1'b0;
      if (pending) begin
        sure_capture = (commit_cycle + SYNC_MARGIN <= present) &&
                       (cancel_cycle < 0 || accept <= cancel_cycle);
        sure_miss    = (commit_cycle >= accept) ||
                       (cancel_cycle >= 0 && cancel_cycle + SYNC_MARGIN <= present);
        if (sure_capture) begin
          captured   = held;
          pending    = 1'b0;
          unresolved = 1'b0;
        end else if (sure_miss) begin
          if (cancel_cycle >= 0) begin
            pending = 1'b0;
          end
        end else begin
          candidates.push_back(captured);
          candidates.push_back(held);
          pending = 1'b0;
          if (cancel_cycle >= 0) begin
            unresolved       = 1'b1;
            unresolved_frame = frame_id;
          end else begin
            captured = held;
          end
          return;
        end
      end
      if (unresolved) begin
        inherit = 1'b1;
      end else begin
        candidates.push_back(captured);
      end
    endfunction

    function void resolve(int frame_id, params_t winner);
      if (unresolved && frame_id == unresolved_frame) begin
        captured   = winner;
        unresolved = 1'b0;
      end
    endfunction
  endclass

endpackage
