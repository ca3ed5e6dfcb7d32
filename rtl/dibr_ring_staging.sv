// =============================================================================
// dibr_ring_staging.sv
// Staging registers written and read from the ring
// =============================================================================

module dibr_ring_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   address,
  input  logic         write,
  input  logic [15:0]  write_data,
  output logic [15:0]  read_data,
  output logic [7:0]   phase,
  output logic [15:0]  gain,
  output logic [7:0]   zero_parallax,
  output logic [5:0]   disp_limit,
  output logic [10:0]  lines,
  output logic [7:0]   conf_scale,
  output logic [15:0]  background_lo,
  output logic [7:0]   background_hi,
  output logic [127:0] weights
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_PHASE         = 8'h02;
  localparam logic [7:0] ADDR_GAIN          = 8'h03;
  localparam logic [7:0] ADDR_ZERO_PARALLAX = 8'h04;
  localparam logic [7:0] ADDR_DISP_LIMIT    = 8'h05;
  localparam logic [7:0] ADDR_LINES         = 8'h06;
  localparam logic [7:0] ADDR_CONF_SCALE    = 8'h07;
  localparam logic [7:0] ADDR_BACKGROUND_LO = 8'h08;
  localparam logic [7:0] ADDR_BACKGROUND_HI = 8'h09;
  localparam logic [3:0] PAGE_WEIGHT        = 4'h1;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  dibr_ring_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'h80)
  ) u_phase (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_PHASE),
    .d           (write_data[7:0]),
    .q           (phase)
  );

  dibr_ring_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0100)
  ) u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_GAIN),
    .d           (write_data),
    .q           (gain)
  );

  dibr_ring_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'h80)
  ) u_zero_parallax (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_ZERO_PARALLAX),
    .d           (write_data[7:0]),
    .q           (zero_parallax)
  );

  dibr_ring_register #(
    .WIDTH       (6),
    .RESET_VALUE (6'd61)
  ) u_disp_limit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_DISP_LIMIT),
    .d           (write_data[5:0]),
    .q           (disp_limit)
  );

  dibr_ring_register #(
    .WIDTH       (11),
    .RESET_VALUE (11'd1080)
  ) u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_LINES),
    .d           (write_data[10:0]),
    .q           (lines)
  );

  dibr_ring_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'h10)
  ) u_conf_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_CONF_SCALE),
    .d           (write_data[7:0]),
    .q           (conf_scale)
  );

  dibr_ring_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0000)
  ) u_background_lo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_BACKGROUND_LO),
    .d           (write_data),
    .q           (background_lo)
  );

  dibr_ring_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'h00)
  ) u_background_hi (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (write && address == ADDR_BACKGROUND_HI),
    .d           (write_data[7:0]),
    .q           (background_hi)
  );

  for (genvar k = 0; k < 16; k++) begin : g_weight
    dibr_ring_register #(
      .WIDTH       (8),
      .RESET_VALUE (8'(255 - 16 * k))
    ) u_weight (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .load        (write && address == {PAGE_WEIGHT, 4'(k)}),
      .d           (write_data[7:0]),
      .q           (weights[8*k +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    if (address[7:4] == PAGE_WEIGHT) begin
      read_data[7:0] = weights[8*address[3:0] +: 8];
    end else begin
      case (address)
        ADDR_PHASE:         read_data[7:0]  = phase;
        ADDR_GAIN:          read_data       = gain;
        ADDR_ZERO_PARALLAX: read_data[7:0]  = zero_parallax;
        ADDR_DISP_LIMIT:    read_data[5:0]  = disp_limit;
        ADDR_LINES:         read_data[10:0] = lines;
        ADDR_CONF_SCALE:    read_data[7:0]  = conf_scale;
        ADDR_BACKGROUND_LO: read_data       = background_lo;
        ADDR_BACKGROUND_HI: read_data[7:0]  = background_hi;
        default:            read_data       = '0;
      endcase
    end
  end

endmodule
