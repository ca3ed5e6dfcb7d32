// =============================================================================
// dibr_ring_station.sv
// Ring station, control register and transfer request
// =============================================================================

module dibr_ring_station #(
  parameter logic [5:0] RING_STATION = 6'h05
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [7:0]  stage_address,
  output logic        stage_write,
  output logic [15:0] stage_write_data,
  input  logic [15:0] stage_read_data,
  output logic        held_load,
  output logic        req,
  input  logic        ack,
  input  logic        need_params,
  input  logic [15:0] frame_count_gray,
  input  logic        error_toggle,
  output logic        error_seen
);

  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h01;

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  logic [1:0]  word_op;
  logic [5:0]  word_station;
  logic [7:0]  word_address;
  logic [15:0] word_data;
  logic        word_hit;
  logic        word_write;
  logic        word_read;
  logic        ctrl_write;

  assign word_op      = ring_in_data[31:30];
  assign word_station = ring_in_data[29:24];
  assign word_address = ring_in_data[23:16];
  assign word_data    = ring_in_data[15:0];

  // The synchronized reset takes part in the decode. A commit sampled while
  // the station is still in reset must not load the held bank, which only
  // the reset of both domains clears.
  assign word_hit   = ring_in_valid && rst_n && word_station == RING_STATION;
  assign word_write = word_hit && word_op == OP_WRITE;
  assign word_read  = word_hit && word_op == OP_READ;
  assign ctrl_write = word_write && word_address == ADDR_CTRL;

  assign stage_address    = word_address;
  assign stage_write      = word_write;
  assign stage_write_data = word_data;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------

  // These follow core state, so they are cleared only when both domains are
  // reset. They keep tracking through a ring reset alone, and BUSY,
  // FRAME_COUNT and the error toggle are valid from the first word after it.
  logic        ack_sync;
  logic        need_sync;
  logic [15:0] gray_sync;
  logic        error_sync;

  dibr_sync u_ack_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  dibr_sync u_need_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .d     (need_params),
    .q     (need_sync)
  );

  dibr_sync #(
    .WIDTH (16)
  ) u_gray_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .d     (frame_count_gray),
    .q     (gray_sync)
  );

  dibr_sync u_error_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .d     (error_toggle),
    .q     (error_sync)
  );

  // ---------------------------------------------------------------------------
  // Transfer request
  // ---------------------------------------------------------------------------

  logic busy;
  logic commit;
  logic commit_accept;
  logic commit_refused;
  logic resend;
  logic req_q;
  logic held_valid_q;

  assign busy           = req_q || ack_sync;
  assign commit         = ctrl_write && word_data[0];
  assign commit_accept  = commit && !busy;
  assign commit_refused = commit && busy;

  // A core reset asks for the held bank again. Until the first commit the
  // held bank holds the reset values that the core already has, so no
  // resend is made then.
  assign resend = need_sync && held_valid_q && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (commit_accept || resend) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      held_valid_q <= 1'b0;
    end else if (commit_accept) begin
      held_valid_q <= 1'b1;
    end
  end

  assign held_load = commit_accept;
  assign req       = req_q;

  // ---------------------------------------------------------------------------
  // Control flags
  // ---------------------------------------------------------------------------

  logic error_seen_q;
  logic error_event;
  logic commit_error_q;
  logic frame_error_q;

  always_ff @(posedge clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      error_seen_q <= 1'b0;
    end else begin
      error_seen_q <= error_sync;
    end
  end

  assign error_event = error_sync != error_seen_q;
  assign error_seen  = error_seen_q;

  // A new error in the cycle of a write-1-to-clear wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_error_q <= 1'b0;
    end else if (commit_refused) begin
      commit_error_q <= 1'b1;
    end else if (ctrl_write && word_data[2]) begin
      commit_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_q <= 1'b0;
    end else if (error_event) begin
      frame_error_q <= 1'b1;
    end else if (ctrl_write && word_data[3]) begin
      frame_error_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame count
  // ---------------------------------------------------------------------------

  logic [15:0] frame_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      frame_count[i] = ^(gray_sync >> i);
    end
  end

  // ---------------------------------------------------------------------------
  // Read value
  // ---------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_CTRL:        read_value = {12'd0, frame_error_q, commit_error_q, busy, 1'b0};
      ADDR_FRAME_COUNT: read_value = frame_count;
      default:          read_value = stage_read_data;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_read) begin
      ring_out_data <= {OP_RESPONSE, word_station, word_address, read_value};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
