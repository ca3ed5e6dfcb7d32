// =============================================================================
// dibr_output.sv
// East port registers and skid buffer
// =============================================================================

module dibr_output (
  input  logic        clk,
  input  logic        rst_n,

  // Filled beats from the hole fill
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [95:0] fill_data,
  input  logic        fill_sof,
  input  logic        fill_eol,
  input  logic [1:0]  fill_frame,

  // East port
  output logic        sv_valid,
  input  logic        sv_ready,
  output logic [95:0] sv_data,
  output logic        sv_sof,
  output logic        sv_eol,
  output logic [1:0]  sv_frame
);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [99:0] entry_q [2];
  logic        write_index_q;
  logic        read_index_q;
  logic [1:0]  count_q;
  logic        push;
  logic        pop;
  logic        east_load;

  // sv_ready selects between hold and load in the east registers without a
  // register of its own, since a registered copy would drop one beat and
  // repeat another at every stall.
  assign east_load = sv_ready || !sv_valid;
  assign push      = fill_valid && fill_ready;
  assign pop       = east_load && count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= {fill_sof, fill_eol, fill_frame, fill_data};
    end
  end

  // The ready to the hole fill is registered. It stays high only while an
  // entry is free after this cycle's transfers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= 1'b0;
      read_index_q  <= 1'b0;
      count_q       <= '0;
      fill_ready    <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= !write_index_q;
      end

      if (pop) begin
        read_index_q <= !read_index_q;
      end

      count_q    <= count_q + 2'(push) - 2'(pop);
      fill_ready <= count_q + 2'(push) - 2'(pop) < 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // East registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
      sv_sof   <= 1'b0;
      sv_eol   <= 1'b0;
      sv_frame <= '0;
    end else if (east_load) begin
      sv_valid <= count_q != 2'd0;
      if (count_q != 2'd0) begin
        {sv_sof, sv_eol, sv_frame} <= entry_q[read_index_q][99:96];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (east_load) begin
      sv_data <= entry_q[read_index_q][95:0];
    end
  end

endmodule
