// =============================================================================
// dibr_sram_256x32.sv
// Vector and z-buffer macro with a gated write clock
// =============================================================================

module dibr_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 pin registers, bottom and left edges
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  always_ff @(posedge clk) begin
    wr_en_q   <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // Port 1 pin registers
  // addr1 and csb1 sit on two edges, so each pin group gets its own copy of
  // the request register. Synthesis keeps both copies.
  logic       rd_en_top_q;
  logic [7:0] rd_addr_top_q;
  logic [7:0] rd_addr_side_q;

  always_ff @(posedge clk) begin
    rd_en_top_q    <= rd_en;
    rd_addr_top_q  <= rd_addr;
    rd_addr_side_q <= rd_addr;
  end

  logic [7:0]  macro_addr1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // Write port clock
  // The macro draws the same energy at each edge of a port's clock whatever
  // its chip select, so port 0 is clocked only in cycles that write. The gate
  // opens on wr_en_q, the register that the macro's csb0 and web0 sample.
  logic write_clk;

  dibr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en_q),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  assign macro_addr1 = {rd_addr_side_q[7:1], rd_addr_top_q[0:0]};

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en_q),
    .web0   (~wr_en_q),
    .wmask0 (4'hf),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~rd_en_top_q),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // Read capture, top edge
  // Only a cycle that follows a latched read loads, so rd_data holds the last
  // word read until the next one arrives.
  logic rd_latched_q;

  always_ff @(posedge clk) begin
    rd_latched_q <= rd_en_top_q;
  end

  always_ff @(posedge clk) begin
    if (rd_latched_q) begin
      rd_data <= macro_dout1;
    end
  end

endmodule
