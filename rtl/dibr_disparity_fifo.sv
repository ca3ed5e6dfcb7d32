// =============================================================================
// dibr_disparity_fifo.sv
// Register FIFO for splat beats
// =============================================================================

module dibr_disparity_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [PW-1:0]    wr_ptr_q;
  logic [PW-1:0]    rd_ptr_q;
  logic [PW:0]      count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= (wr_ptr_q == PW'(DEPTH - 1)) ? '0 : wr_ptr_q + 1'b1;
      end
      if (pop) begin
        rd_ptr_q <= (rd_ptr_q == PW'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;
      end
      count_q <= count_q + (PW+1)'(push) - (PW+1)'(pop);
    end
  end

  assign not_empty = (count_q != '0);

  // Read mux over the valid entries only, since DEPTH need not be a power of 2
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_ptr_q == PW'(i)) begin
        head_data = entry_q[i];
      end
    end
  end

endmodule
