// =============================================================================
// dibr_holefill_fifo.sv
// Filled beat buffer with admission credit
// =============================================================================

module dibr_holefill_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Admission into the filter
  input  logic        admit,
  output logic        room,

  // Filter results, written when ready and counted later
  input  logic        write,
  input  logic [99:0] write_data,
  input  logic        reveal,

  // Output stage
  output logic        read_valid,
  input  logic        read_ready,
  output logic [99:0] read_data
);

  localparam int Entries = 16;

  // ---------------------------------------------------------------------------
  // Admission credit
  // ---------------------------------------------------------------------------

  // The filter never stalls. A beat is admitted only while the beats already
  // in the filter and in this buffer leave an entry for it. The entry of an
  // admitted beat has therefore been read before its result is written.
  logic [4:0] occupancy_q;
  logic       read;

  assign read = read_valid && read_ready;
  assign room = occupancy_q < 5'(Entries) || read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + 5'(admit) - 5'(read);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [99:0] entries [Entries];
  logic [3:0]  write_index_q;
  logic [3:0]  read_index_q;
  logic [4:0]  count_q;

  // Each entry is clock gated rather than enabled bit by bit, because it
  // loads only once in sixteen results.
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic        entry_clk;
    logic [99:0] entry_q;

    dibr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_index_q == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (write) begin
        write_index_q <= write_index_q + 4'd1;
      end

      if (read) begin
        read_index_q <= read_index_q + 4'd1;
      end

      count_q <= count_q + 5'(reveal) - 5'(read);
    end
  end

  assign read_valid = count_q != 5'd0;
  assign read_data  = entries[read_index_q];

endmodule
