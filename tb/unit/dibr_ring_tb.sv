// =============================================================================
// dibr_ring_tb.sv
// Unit testbench of the register ring
// =============================================================================

module dibr_ring_tb;

  localparam logic [5:0] STATION     = 6'h05;
  localparam logic [1:0] OP_IDLE     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h01;
  localparam logic [7:0] ADDR_PHASE       = 8'h02;
  localparam logic [7:0] ADDR_GAIN        = 8'h03;
  localparam logic [7:0] ADDR_ZERO        = 8'h04;
  localparam logic [7:0] ADDR_LINES       = 8'h06;

  localparam logic [15:0] CTRL_COMMIT       = 16'h0001;
  localparam logic [15:0] CTRL_BUSY         = 16'h0002;
  localparam logic [15:0] CTRL_COMMIT_ERROR = 16'h0004;
  localparam logic [15:0] CTRL_FRAME_ERROR  = 16'h0008;

  localparam int BANK_WIDTH = 209;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic    core_clk;
  logic    ring_clk;
  realtime core_half_period;
  realtime ring_half_period;

  initial begin
    real period_ns;
    core_half_period = 9.615 / 2.0;
    ring_half_period = 50.0 / 2.0;
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_half_period = period_ns / 2.0;
    end
    if ($value$plusargs("ring_period_ns=%f", period_ns)) begin
      ring_half_period = period_ns / 2.0;
    end
    $display("core_clk %0.3f ns, ring_clk %0.3f ns", 2.0 * core_half_period, 2.0 * ring_half_period);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(core_half_period) core_clk = !core_clk;
      begin
        #(1.7);
        forever #(ring_half_period) ring_clk = !ring_clk;
      end
    join_none
  end

  // ===========================================================================
  // Resets, as the top synchronizes them
  // ===========================================================================

  logic core_rst_raw_n;
  logic ring_rst_raw_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic held_rst_n;

  dibr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  dibr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  dibr_reset_sync u_held_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_raw_n || ring_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (held_rst_n)
  );

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         frame_go;
  logic         clear_busy;
  logic         frame_error_event;
  logic [7:0]   param_phase;
  logic [15:0]  param_gain;
  logic [7:0]   param_zero_parallax;
  logic [5:0]   param_disp_limit;
  logic [10:0]  param_lines;
  logic [7:0]   param_conf_scale;
  logic [23:0]  param_background;
  logic [127:0] param_weights;

  dibr_ring #(
    .RING_STATION (STATION)
  ) dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .held_rst_n          (held_rst_n),
    .test_enable         (1'b0),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .frame_go            (frame_go),
    .clear_busy          (clear_busy),
    .frame_error_event   (frame_error_event),
    .param_phase         (param_phase),
    .param_gain          (param_gain),
    .param_zero_parallax (param_zero_parallax),
    .param_disp_limit    (param_disp_limit),
    .param_lines         (param_lines),
    .param_conf_scale    (param_conf_scale),
    .param_background    (param_background),
    .param_weights       (param_weights)
  );

  logic [BANK_WIDTH-1:0] param_bank;

  assign param_bank = {
    param_weights,
    param_background,
    param_conf_scale,
    param_lines,
    param_disp_limit,
    param_zero_parallax,
    param_gain,
    param_phase
  };

  // Initial clear of the splat engine
  int clear_count;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= 256;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
  end

  assign clear_busy = clear_count != 0;

  // ===========================================================================
  // Reference state
  // ===========================================================================

  int                    errors;
  logic [15:0]           stage_model [32];
  logic [BANK_WIDTH-1:0] held_model;
  logic [BANK_WIDTH-1:0] captured_model;
  int unsigned           frame_count_model;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_model <= 0;
    end else if (frame_go) begin
      frame_count_model <= frame_count_model + 1;
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ns: %s", $realtime, what);
    end
  endtask

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    if (address[7:4] == 4'h1) begin
      return 16'h00ff;
    end
    case (address)
      8'h02:   return 16'h00ff;
      8'h03:   return 16'hffff;
      8'h04:   return 16'h00ff;
      8'h05:   return 16'h003f;
      8'h06:   return 16'h07ff;
      8'h07:   return 16'h00ff;
      8'h08:   return 16'hffff;
      8'h09:   return 16'h00ff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    if (address[7:4] == 4'h1) begin
      return 16'(255 - 16 * int'(address[3:0]));
    end
    case (address)
      8'h02:   return 16'h0080;
      8'h03:   return 16'h0100;
      8'h04:   return 16'h0080;
      8'h05:   return 16'd61;
      8'h06:   return 16'd1080;
      8'h07:   return 16'h0010;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [BANK_WIDTH-1:0] bank_of_model();
    logic [127:0] weights;
    for (int k = 0; k < 16; k++) begin
      weights[8*k +: 8] = stage_model[16 + k][7:0];
    end
    return {
      weights,
      stage_model[9][7:0],
      stage_model[8],
      stage_model[7][7:0],
      stage_model[6][10:0],
      stage_model[5][5:0],
      stage_model[4][7:0],
      stage_model[3],
      stage_model[2][7:0]
    };
  endfunction

  task automatic reset_stage_model();
    for (int address = 0; address < 32; address++) begin
      stage_model[address] = reset_value(8'(address));
    end
  endtask

  function automatic logic [BANK_WIDTH-1:0] reset_bank();
    logic [BANK_WIDTH-1:0] bank;
    logic [15:0]           saved [32];
    saved = stage_model;
    for (int address = 0; address < 32; address++) begin
      stage_model[address] = reset_value(8'(address));
    end
    bank = bank_of_model();
    stage_model = saved;
    return bank;
  endfunction

  // ===========================================================================
  // Parameter change monitor
  // ===========================================================================

  // The captured set may change only at an edge that saw frame_go or
  // clear_busy, or through a core reset.
  logic                  change_allowed;
  logic                  core_reset_seen;
  logic [BANK_WIDTH-1:0] param_bank_prev;
  logic                  monitor_on;

  initial begin
    change_allowed  = 1'b1;
    core_reset_seen = 1'b1;
    monitor_on      = 1'b0;
  end

  always @(posedge core_clk) begin
    change_allowed = frame_go || clear_busy;
  end

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(negedge core_clk) begin
    if (monitor_on && !core_reset_seen && param_bank !== param_bank_prev) begin
      check(change_allowed, "parameters changed without frame_go or clear_busy");
    end
    param_bank_prev = param_bank;
    core_reset_seen = !core_rst_n;
  end

  // ===========================================================================
  // Ring access
  // ===========================================================================

  // Every ring task starts and ends at a falling ring_clk edge.
  function automatic logic [31:0] ring_word(input logic [1:0] op, input logic [5:0] station,
                                            input logic [7:0] address, input logic [15:0] data);
    return {op, station, address, data};
  endfunction

  task automatic ring_cycle(input logic valid, input logic [31:0] word,
                            output logic out_valid, output logic [31:0] out_word);
    ring_in_valid = valid;
    ring_in_data  = word;
    @(negedge ring_clk);
    out_valid     = ring_out_valid;
    out_word      = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_align();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(negedge ring_clk);
  endtask

  task automatic ring_idle(input int cycles);
    logic        out_valid;
    logic [31:0] out_word;
    repeat (cycles) begin
      ring_cycle(1'b0, '0, out_valid, out_word);
      check(out_valid === 1'b0, "ring_out_valid without a word");
    end
  endtask

  // Forwarded exactly, as for a word of another station
  task automatic ring_pass(input logic [31:0] word, input string what);
    logic        out_valid;
    logic [31:0] out_word;
    ring_cycle(1'b1, word, out_valid, out_word);
    check(out_valid === 1'b1 && out_word === word,
          $sformatf("%s: %08h forwarded as %b %08h", what, word, out_valid, out_word));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    ring_pass(ring_word(OP_WRITE, STATION, address, data), $sformatf("write %02h", address));
    if (field_mask(address) != 0) begin
      stage_model[address[4:0]] = data & field_mask(address);
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic        out_valid;
    logic [31:0] out_word;
    ring_cycle(1'b1, ring_word(OP_READ, STATION, address, 16'($urandom)), out_valid, out_word);
    check(out_valid === 1'b1 && out_word[31:16] === {OP_RESPONSE, STATION, address},
          $sformatf("read %02h answered as %b %08h", address, out_valid, out_word));
    data = out_word[15:0];
  endtask

  task automatic check_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("read %02h gave %04h, expected %04h", address, data, expected));
  endtask

  function automatic logic [15:0] expected_register(input logic [7:0] address);
    return field_mask(address) != 0 ? stage_model[address[4:0]] : 16'h0000;
  endfunction

  task automatic check_staging(input string what);
    logic [15:0] data;
    for (int address = 2; address < 32; address++) begin
      reg_read(8'(address), data);
      check(data === expected_register(8'(address)),
            $sformatf("%s: register %02h is %04h, expected %04h", what, address, data,
                      expected_register(8'(address))));
    end
  endtask

  task automatic randomize_staging();
    for (int address = 2; address < 32; address++) begin
      if (field_mask(8'(address)) != 0) begin
        reg_write(8'(address), 16'($urandom));
      end
    end
  endtask

  task automatic wait_not_busy();
    logic [15:0] ctrl;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_CTRL, ctrl);
      reads++;
    end while ((ctrl & CTRL_BUSY) != 0 && reads < 2000);
    check((ctrl & CTRL_BUSY) == 0, "BUSY never fell");
  endtask

  task automatic commit();
    reg_write(ADDR_CTRL, CTRL_COMMIT);
    held_model = bank_of_model();
  endtask

  // ===========================================================================
  // Core side
  // ===========================================================================

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic pulse_frame_go();
    @(negedge core_clk);
    frame_go = 1'b1;
    @(negedge core_clk);
    frame_go = 1'b0;
  endtask

  // A frame start that comes before the request has passed its synchronizer
  // does not capture, so the transfer waits for two core cycles at least.
  task automatic capture_at_frame_go();
    core_cycles(4);
    pulse_frame_go();
    core_cycles(2);
    captured_model = held_model;
  endtask

  task automatic pulse_frame_error(input int cycles);
    @(negedge core_clk);
    frame_error_event = 1'b1;
    core_cycles(cycles);
    frame_error_event = 1'b0;
  endtask

  task automatic wait_clear_done();
    while (clear_busy) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_params(input logic [BANK_WIDTH-1:0] expected, input string what);
    check(param_bank === expected, $sformatf("%s: parameters %h, expected %h", what, param_bank, expected));
  endtask

  // The synchronizers need a few cycles of each clock
  task automatic settle();
    core_cycles(4);
    ring_align();
    ring_idle(4);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_raw_n = 1'b0;
    core_cycles(cycles);
    check_params(reset_bank(), "during core reset");
    core_rst_raw_n = 1'b1;
  endtask

  // Reads CTRL every ring cycle until the initial clear is over and BUSY has
  // stayed low for a while, and gives the number of BUSY rises seen.
  task automatic count_transfers(output int rises);
    logic [15:0] ctrl;
    logic        busy_prev;
    int          quiet;
    rises     = 0;
    busy_prev = 1'b0;
    quiet     = 0;
    ring_align();
    while (clear_busy || quiet < 40) begin
      reg_read(ADDR_CTRL, ctrl);
      if ((ctrl & CTRL_BUSY) != 0 && !busy_prev) begin
        rises++;
      end
      busy_prev = (ctrl & CTRL_BUSY) != 0;
      quiet     = busy_prev || clear_busy ? 0 : quiet + 1;
    end
  endtask

  task automatic check_frame_count(input string what);
    logic [15:0] count;
    settle();
    reg_read(ADDR_FRAME_COUNT, count);
    check(count === 16'(frame_count_model),
          $sformatf("%s: FRAME_COUNT %0d, expected %0d", what, count, 16'(frame_count_model)));
  endtask

  task automatic check_ctrl(input logic [15:0] expected, input string what);
    logic [15:0] ctrl;
    reg_read(ADDR_CTRL, ctrl);
    check(ctrl === expected, $sformatf("%s: CTRL %04h, expected %04h", what, ctrl, expected));
  endtask

  task automatic wait_frame_error(input string what);
    logic [15:0] ctrl;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_CTRL, ctrl);
      reads++;
    end while ((ctrl & CTRL_FRAME_ERROR) == 0 && reads < 100);
    check((ctrl & CTRL_FRAME_ERROR) != 0, $sformatf("%s: FRAME_ERROR not set", what));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_reset_values();
    $display("test: reset values");
    reset_stage_model();
    check_ctrl(16'h0000, "after reset");
    check_read(ADDR_FRAME_COUNT, 16'h0000);
    check_staging("after reset");
    check_read(8'h20, 16'h0000);
    check_read(8'h7f, 16'h0000);
    check_read(8'h80, 16'h0000);
    check_read(8'hff, 16'h0000);
    check_params(reset_bank(), "after reset");
  endtask

  task automatic test_core_reset_before_commit();
    int rises;
    $display("test: core reset before any commit");
    core_reset_pulse(3);
    count_transfers(rises);
    check(rises == 0, $sformatf("%0d transfers after a core reset with nothing committed", rises));
    check_params(reset_bank(), "core reset before any commit");
  endtask

  task automatic test_write_read();
    $display("test: write and read back");
    ring_align();
    for (int address = 2; address < 32; address++) begin
      if (field_mask(8'(address)) != 0) begin
        reg_write(8'(address), 16'($urandom));
        check_read(8'(address), expected_register(8'(address)));
      end
    end
    for (int address = 31; address >= 2; address--) begin
      if (field_mask(8'(address)) != 0) begin
        reg_write(8'(address), 16'hffff);
        check_read(8'(address), field_mask(8'(address)));
        reg_write(8'(address), 16'h0000);
        check_read(8'(address), 16'h0000);
      end
    end
    randomize_staging();
    check_staging("after random writes");
    reg_write(ADDR_FRAME_COUNT, 16'hbeef);
    check_read(ADDR_FRAME_COUNT, 16'(frame_count_model));
    reg_write(ADDR_CTRL, 16'hfff2);
    check_ctrl(16'h0000, "CTRL write without commit");
    check_params(captured_model, "staging writes alone");
  endtask

  task automatic test_unused_and_other_stations();
    logic [7:0]  unused [10];
    logic [5:0]  others [5];
    logic        out_valid;
    logic [31:0] out_word;
    $display("test: unused addresses and other stations");
    unused = '{8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h20, 8'h55, 8'h80, 8'hff};
    others = '{6'h00, 6'h04, 6'h06, 6'h25, 6'h3f};
    ring_align();
    foreach (unused[i]) begin
      reg_write(unused[i], 16'($urandom));
      check_read(unused[i], 16'h0000);
    end
    foreach (others[i]) begin
      ring_pass(ring_word(OP_WRITE, others[i], ADDR_PHASE, 16'($urandom)), "write to another station");
      ring_pass(ring_word(OP_READ, others[i], ADDR_PHASE, 16'($urandom)), "read to another station");
      ring_pass(ring_word(OP_WRITE, others[i], ADDR_CTRL, CTRL_COMMIT), "commit to another station");
      ring_pass(ring_word(OP_RESPONSE, others[i], ADDR_GAIN, 16'($urandom)), "response of another station");
    end
    ring_pass(ring_word(OP_IDLE, STATION, ADDR_PHASE, 16'h1234), "idle word");
    ring_pass(ring_word(OP_RESPONSE, STATION, ADDR_PHASE, 16'h5678), "response word");
    ring_cycle(1'b0, ring_word(OP_WRITE, STATION, ADDR_PHASE, 16'h00a5), out_valid, out_word);
    check(out_valid === 1'b0, "word without valid forwarded");
    ring_cycle(1'b0, ring_word(OP_WRITE, STATION, ADDR_CTRL, CTRL_COMMIT), out_valid, out_word);
    check(out_valid === 1'b0, "word without valid forwarded");
    check_staging("after foreign words");
    check_ctrl(16'h0000, "after foreign words");
  endtask

  task automatic test_commit();
    $display("test: commit and capture at frame_go");
    wait_clear_done();
    ring_align();
    randomize_staging();
    commit();
    check_ctrl(CTRL_BUSY, "next cycle after commit");
    ring_idle(10);
    core_cycles(10);
    check_params(captured_model, "commit before frame_go");
    pulse_frame_go();
    core_cycles(2);
    captured_model = held_model;
    check_params(captured_model, "after frame_go");
    ring_align();
    wait_not_busy();
    check_ctrl(16'h0000, "after transfer");
    pulse_frame_go();
    core_cycles(2);
    check_params(captured_model, "second frame_go");
  endtask

  task automatic test_commit_while_busy();
    logic [BANK_WIDTH-1:0] first;
    $display("test: commit while busy");
    ring_align();
    randomize_staging();
    commit();
    first = held_model;
    reg_write(ADDR_PHASE, ~stage_model[ADDR_PHASE[4:0]]);
    reg_write(ADDR_CTRL, CTRL_COMMIT);
    check_ctrl(CTRL_BUSY | CTRL_COMMIT_ERROR, "refused commit");
    reg_write(ADDR_CTRL, CTRL_COMMIT | CTRL_COMMIT_ERROR);
    check_ctrl(CTRL_BUSY | CTRL_COMMIT_ERROR, "refused commit with clear");
    reg_write(ADDR_CTRL, CTRL_COMMIT_ERROR);
    check_ctrl(CTRL_BUSY, "clear while busy");
    reg_write(ADDR_CTRL, CTRL_COMMIT);
    pulse_frame_go();
    core_cycles(2);
    captured_model = first;
    check_params(captured_model, "after refused commits");
    ring_align();
    wait_not_busy();
    check_ctrl(CTRL_COMMIT_ERROR, "sticky COMMIT_ERROR");
    reg_write(ADDR_CTRL, CTRL_COMMIT_ERROR);
    check_ctrl(16'h0000, "COMMIT_ERROR cleared");
    commit();
    check(held_model !== first, "second commit must differ");
    capture_at_frame_go();
    check_params(captured_model, "commit after refusal");
    ring_align();
    wait_not_busy();
  endtask

  task automatic test_frame_count();
    logic [15:0] count;
    logic [15:0] lag;
    $display("test: frame count");
    check_frame_count("start");
    repeat (3) begin
      pulse_frame_go();
      core_cycles(5);
    end
    check_frame_count("three frames");

    // Every cycle, up past the wrap, with reads along the way
    @(negedge core_clk);
    frame_go = 1'b1;
    ring_align();
    while (frame_count_model < 32'h10005) begin
      reg_read(ADDR_FRAME_COUNT, count);
      lag = 16'(frame_count_model) - count;
      check(lag < 16'd64, $sformatf("FRAME_COUNT %0d while counting at %0d", count, 16'(frame_count_model)));
      ring_idle(40);
    end
    @(negedge core_clk);
    frame_go = 1'b0;
    check_frame_count("after wrap");
    check_params(captured_model, "frame_go without transfer");
  endtask

  task automatic test_frame_error();
    int cycles [3];
    $display("test: frame error");
    cycles = '{1, 2, 30};
    ring_align();
    check_ctrl(16'h0000, "before errors");
    foreach (cycles[i]) begin
      pulse_frame_error(cycles[i]);
      ring_align();
      wait_frame_error($sformatf("%0d-cycle error", cycles[i]));
      ring_idle(30);
      reg_write(ADDR_CTRL, CTRL_FRAME_ERROR);
      check_ctrl(16'h0000, "FRAME_ERROR cleared");
      ring_idle(30);
      check_ctrl(16'h0000, "FRAME_ERROR stays clear");
    end

    // Two single errors one cycle apart must not cancel, at any clock phase
    for (int shift = 0; shift < 12; shift++) begin
      core_cycles(shift);
      frame_error_event = 1'b1;
      @(negedge core_clk);
      frame_error_event = 1'b0;
      @(negedge core_clk);
      frame_error_event = 1'b1;
      @(negedge core_clk);
      frame_error_event = 1'b0;
      ring_align();
      wait_frame_error($sformatf("errors one cycle apart, shift %0d", shift));
      ring_idle(30);
      reg_write(ADDR_CTRL, CTRL_FRAME_ERROR);
      check_ctrl(16'h0000, "pair of errors cleared");
    end

    // A core reset must not raise FRAME_ERROR, whatever the toggle holds
    repeat (2) begin
      pulse_frame_error(1);
      ring_align();
      wait_frame_error("single error");
      ring_idle(30);
      reg_write(ADDR_CTRL, CTRL_FRAME_ERROR);
      core_reset_pulse(3);
      wait_clear_done();
      ring_align();
      ring_idle(30);
      wait_not_busy();
      check_ctrl(16'h0000, "core reset alone");
    end
  endtask

  task automatic test_core_reset_resend();
    logic [BANK_WIDTH-1:0] committed;
    logic [15:0]           data;
    int                    rises;
    $display("test: core reset alone and resend");
    wait_clear_done();
    ring_align();
    randomize_staging();
    commit();
    capture_at_frame_go();
    committed = held_model;
    check_params(captured_model, "before core reset");
    ring_align();
    wait_not_busy();
    randomize_staging();
    check(bank_of_model() !== committed, "staging must differ from the held bank");
    core_reset_pulse(5);
    count_transfers(rises);
    check(rises == 1, $sformatf("%0d transfers after a core reset, expected 1", rises));
    captured_model = committed;
    check_params(captured_model, "resend during the initial clear");
    check_staging("after resend");
    check_ctrl(16'h0000, "after resend");
    pulse_frame_go();
    core_cycles(2);
    check_params(captured_model, "frame_go after resend");

    // Core reset with a transfer waiting for frame_go
    ring_align();
    reg_write(ADDR_PHASE, ~stage_model[ADDR_PHASE[4:0]]);
    commit();
    reg_read(ADDR_CTRL, data);
    check(data === CTRL_BUSY, "transfer waiting");
    core_reset_pulse(4);
    count_transfers(rises);
    check(rises == 1, $sformatf("%0d transfers after a core reset with one waiting, expected 1", rises));
    captured_model = held_model;
    check_params(captured_model, "waiting transfer captured in the initial clear");
    check_frame_count("after core reset");
  endtask

  task automatic test_ring_reset_at_frame_go();
    logic [BANK_WIDTH-1:0] previous;
    int                    rises;
    string                 outcome;
    int                    late_offset;
    // The ring reset takes effect at the second ring_clk edge after the pin
    // falls, and req then needs two core edges to cross.
    late_offset = 3 + int'($ceil(2.0 * ring_half_period / core_half_period));
    $display("test: ring reset alone at frame_go");
    for (int offset = -3; offset <= late_offset + 1; offset++) begin
      wait_clear_done();
      ring_align();
      wait_not_busy();
      previous = captured_model;
      randomize_staging();
      commit();
      check(held_model !== previous, "new set must differ");
      core_cycles(4);
      fork
        begin
          core_cycles(3);
          ring_rst_raw_n = 1'b0;
        end
        begin
          core_cycles(3 + offset);
          frame_go = 1'b1;
          @(negedge core_clk);
          frame_go = 1'b0;
        end
      join
      ring_align();
      ring_idle(2);
      ring_rst_raw_n = 1'b1;
      reset_stage_model();
      ring_idle(2);
      core_cycles(4);
      if (param_bank === held_model) begin
        captured_model = held_model;
      end
      outcome = param_bank === held_model ? "captured" : "not captured";
      $display("  frame_go %0d core cycles after the ring reset: %s", offset, outcome);
      check(param_bank === held_model || param_bank === previous,
            $sformatf("offset %0d: parameters are neither the old nor the new set", offset));
      if (offset < 0) begin
        check(param_bank === held_model, $sformatf("offset %0d: transfer lost", offset));
      end
      if (offset > late_offset) begin
        check(param_bank === previous, $sformatf("offset %0d: captured after req fell", offset));
      end
      ring_align();
      wait_not_busy();
      check_ctrl(16'h0000, "after ring reset");
      check_staging("after ring reset");

      // The held bank kept the commit, so a core reset sends it again
      core_reset_pulse(3);
      count_transfers(rises);
      check(rises == 1, $sformatf("offset %0d: %0d transfers after core reset", offset, rises));
      captured_model = held_model;
      check_params(captured_model, "held bank after ring reset");
    end
  endtask

  // A short ring reset right after a capture, with a commit at the first edge
  // that is out of reset. With a fast ring_clk the core still holds ack then,
  // and the commit must be refused. Otherwise it must arrive.
  task automatic test_ring_reset_after_capture();
    logic [15:0] ctrl;
    string       outcome;
    $display("test: ring reset alone just after a capture");
    for (int shift = 0; shift < 4; shift++) begin
      wait_clear_done();
      ring_align();
      wait_not_busy();
      reg_write(ADDR_CTRL, CTRL_COMMIT_ERROR);
      randomize_staging();
      commit();
      core_cycles(4 + shift);
      frame_go = 1'b1;
      @(negedge core_clk);
      frame_go       = 1'b0;
      captured_model = held_model;
      ring_rst_raw_n = 1'b0;
      repeat (2) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_raw_n = 1'b1;
      reset_stage_model();
      ring_idle(2);
      reg_write(ADDR_CTRL, CTRL_COMMIT);
      reg_read(ADDR_CTRL, ctrl);
      if ((ctrl & CTRL_COMMIT_ERROR) == 0) begin
        held_model = bank_of_model();
      end
      outcome = (ctrl & CTRL_COMMIT_ERROR) != 0 ? "refused" : "accepted";
      $display("  commit after the reset %s", outcome);
      check_params(captured_model, "capture before the ring reset");
      capture_at_frame_go();
      check_params(captured_model, "commit after a ring reset that followed a capture");
      ring_align();
      wait_not_busy();
      capture_at_frame_go();
      check_params(captured_model, "no transfer left");
    end
  endtask

  // The raw reset is released at release_ns after a falling ring_clk edge
  // (negative: before it), and words go in at the next three rising edges.
  task automatic ring_reset_release(input real release_ns);
    ring_align();
    ring_rst_raw_n = 1'b0;
    ring_idle(3);
    if (release_ns < 0.0) begin
      #(2.0 * ring_half_period + release_ns);
      ring_rst_raw_n = 1'b1;
      @(negedge ring_clk);
    end else begin
      fork
        begin
          #(release_ns);
          ring_rst_raw_n = 1'b1;
        end
      join_none
    end
    reset_stage_model();
  endtask

  task automatic test_ring_reset_first_cycles();
    logic                  out_valid;
    logic [31:0]           out_word;
    logic [BANK_WIDTH-1:0] held_before;
    real                   release_ns [3];
    int                    rises;
    $display("test: accesses in the first ring cycles after a ring reset");
    release_ns = '{0.0, 0.5 * ring_half_period, -0.5 * ring_half_period};
    wait_clear_done();
    ring_align();
    randomize_staging();
    commit();
    capture_at_frame_go();
    ring_align();
    wait_not_busy();
    held_before = held_model;
    check(held_before !== reset_bank(), "held bank must differ from its reset value");
    foreach (release_ns[i]) begin
      ring_reset_release(release_ns[i]);
      ring_cycle(1'b1, ring_word(OP_WRITE, STATION, ADDR_PHASE, 16'h0011), out_valid, out_word);
      check(out_valid === 1'b0, "word at the first edge forwarded");
      ring_cycle(1'b1, ring_word(OP_WRITE, STATION, ADDR_GAIN, 16'h2222), out_valid, out_word);
      check(out_valid === 1'b0, "word at the second edge forwarded");
      check_read(ADDR_PHASE, 16'h0080);
      check_read(ADDR_GAIN, 16'h0100);

      ring_reset_release(release_ns[i]);
      ring_cycle(1'b1, ring_word(OP_READ, STATION, ADDR_PHASE, 16'h0000), out_valid, out_word);
      check(out_valid === 1'b0, "read at the first edge answered");
      ring_cycle(1'b1, ring_word(OP_READ, STATION, ADDR_CTRL, 16'h0000), out_valid, out_word);
      check(out_valid === 1'b0, "read at the second edge answered");
      reg_write(ADDR_ZERO, 16'h0033);
      check_read(ADDR_ZERO, 16'h0033);
      check_ctrl(16'h0000, "third edge");

      ring_reset_release(release_ns[i]);
      ring_cycle(1'b1, ring_word(OP_WRITE, STATION, ADDR_CTRL, CTRL_COMMIT), out_valid, out_word);
      check(out_valid === 1'b0, "commit at the first edge forwarded");
      ring_cycle(1'b1, ring_word(OP_WRITE, STATION, ADDR_CTRL, CTRL_COMMIT), out_valid, out_word);
      check(out_valid === 1'b0, "commit at the second edge forwarded");
      check_ctrl(16'h0000, "commit dropped");
      reg_write(ADDR_LINES, 16'd720);
      check_read(ADDR_LINES, 16'd720);
    end
    check_staging("after ring resets");

    // Dropped commits left the held bank alone
    core_reset_pulse(3);
    count_transfers(rises);
    check(rises == 1, $sformatf("%0d transfers after core reset", rises));
    captured_model = held_before;
    check_params(captured_model, "held bank after dropped commits");
  endtask

  // Ends at the falling edge before the first core cycle out of reset
  task automatic core_reset_with_inputs();
    @(negedge core_clk);
    core_rst_raw_n = 1'b0;
    core_cycles(2);
    frame_go          = 1'b1;
    frame_error_event = 1'b1;
    core_cycles(2);
    frame_go          = 1'b0;
    frame_error_event = 1'b0;
    core_rst_raw_n    = 1'b1;
    @(posedge core_rst_n);
    @(negedge core_clk);
  endtask

  task automatic test_core_reset_first_cycle();
    $display("test: core inputs during and in the first cycle after a core reset");
    wait_clear_done();
    ring_align();
    wait_not_busy();
    reg_write(ADDR_CTRL, CTRL_FRAME_ERROR);
    check_ctrl(16'h0000, "before core reset");
    core_reset_with_inputs();
    check_frame_count("frame_go during core reset");
    ring_idle(30);
    wait_not_busy();
    check_ctrl(16'h0000, "error during core reset");

    core_reset_with_inputs();
    frame_go          = 1'b1;
    frame_error_event = 1'b1;
    @(negedge core_clk);
    frame_go          = 1'b0;
    frame_error_event = 1'b0;
    check(frame_count_model == 1, "frame model");
    check_frame_count("frame_go in the first core cycle");
    ring_align();
    wait_frame_error("error in the first core cycle");
    ring_idle(30);
    wait_not_busy();
    reg_write(ADDR_CTRL, CTRL_FRAME_ERROR);
    check_ctrl(16'h0000, "cleared");
    wait_clear_done();
  endtask

  task automatic test_both_resets();
    logic        out_valid;
    logic [31:0] out_word;
    int          rises;
    $display("test: both resets in mid-traffic");
    ring_align();
    randomize_staging();
    commit();
    capture_at_frame_go();
    pulse_frame_error(1);
    ring_align();
    reg_write(ADDR_GAIN, 16'h1234);
    ring_in_valid = 1'b1;
    ring_in_data  = ring_word(OP_READ, STATION, ADDR_GAIN, 16'h0000);
    #(0.3 * ring_half_period);
    core_rst_raw_n = 1'b0;
    #(0.4 * ring_half_period);
    ring_rst_raw_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    check(ring_out_valid === 1'b0, "ring_out_valid in reset");
    ring_idle(3);
    check_params(reset_bank(), "both resets");
    ring_rst_raw_n = 1'b1;
    ring_idle(6);
    @(negedge core_clk);
    core_rst_raw_n = 1'b1;
    reset_stage_model();
    held_model     = reset_bank();
    captured_model = reset_bank();
    ring_align();
    ring_cycle(1'b1, ring_word(OP_READ, STATION, ADDR_GAIN, 16'h0000), out_valid, out_word);
    check(out_valid === 1'b1 && out_word[15:0] === 16'h0100, "GAIN after both resets");
    check_ctrl(16'h0000, "both resets");
    check_read(ADDR_FRAME_COUNT, 16'h0000);
    check_staging("both resets");
    count_transfers(rises);
    check(rises == 0, $sformatf("%0d transfers after both resets", rises));
    check_params(reset_bank(), "after both resets");
    core_reset_pulse(3);
    count_transfers(rises);
    check(rises == 0, $sformatf("%0d transfers after a core reset with the held bank reset", rises));
    check_params(reset_bank(), "core reset with the held bank reset");
    ring_align();
    reg_write(ADDR_PHASE, 16'h0040);
    commit();
    capture_at_frame_go();
    check_params(captured_model, "commit after both resets");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    errors            = 0;
    core_rst_raw_n    = 1'b0;
    ring_rst_raw_n    = 1'b0;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    frame_go          = 1'b0;
    frame_error_event = 1'b0;
    reset_stage_model();
    held_model     = bank_of_model();
    captured_model = bank_of_model();
    core_cycles(2);
    ring_idle(3);
    check_params(reset_bank(), "power-on reset");
    @(negedge core_clk);
    core_rst_raw_n = 1'b1;
    ring_align();
    ring_rst_raw_n = 1'b1;
    ring_idle(2);
    monitor_on = 1'b1;

    test_reset_values();
    test_core_reset_before_commit();
    test_write_read();
    test_unused_and_other_stations();
    test_commit();
    test_commit_while_busy();
    test_frame_count();
    test_frame_error();
    test_core_reset_resend();
    test_ring_reset_at_frame_go();
    test_ring_reset_after_capture();
    test_ring_reset_first_cycles();
    test_core_reset_first_cycle();
    test_both_resets();

    settle();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "unit testbench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
