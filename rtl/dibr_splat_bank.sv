// =============================================================================
// dibr_splat_bank.sv
// Splat request queue and z-test pipeline of one bank
// =============================================================================

module dibr_splat_bank #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    lane_request,
  input  logic [8*LANES-1:0]  lane_word,
  input  logic [8*LANES-1:0]  lane_depth,
  input  logic [24*LANES-1:0] lane_color,
  input  logic                lane_join,
  input  logic                lane_win,
  output logic [LANES-1:0]    lane_accept,
  output logic                idle,

  output logic                rd_en,
  output logic [7:0]          rd_addr,
  input  logic [7:0]          rd_depth,
  output logic                wr_en,
  output logic [7:0]          wr_addr,
  output logic [31:0]         wr_data
);

  localparam int QUEUE_SIZE = 4;

  // ===========================================================================
  // Request queue
  // ===========================================================================

  logic [7:0]  entry_word  [QUEUE_SIZE];
  logic [7:0]  entry_depth [QUEUE_SIZE];
  logic [23:0] entry_color [QUEUE_SIZE];
  logic [1:0]  head_q;
  logic [2:0]  count_q;

  logic             pop;
  logic             merge;
  logic             merge_write;
  logic             merge_head;
  logic [2:0]       free;
  logic [1:0]       tail;
  logic [1:0]       last;
  logic [LANES-1:0] slot_request;
  logic [LANES-1:0] slot_accept;
  logic [2:0]       rank [LANES];
  logic [1:0]       slot [LANES];
  logic [2:0]       push_count;

  // Lane 0 may join the last entry, which holds the last request of the
  // bank. It then takes no slot, and its write to that entry is a separate
  // port, so the join stays out of the rank sums and the slot adders.
  assign pop         = count_q != 3'd0;
  assign merge       = lane_request[0] && lane_join && pop;
  assign merge_write = merge && lane_win;
  assign merge_head  = merge_write && (count_q == 3'd1);
  assign free        = 3'd4 - count_q + {2'b00, pop};
  assign tail        = head_q + count_q[1:0];
  assign last        = tail - 2'd1;

  // Lanes enter in lane order, so a lane is taken only if every earlier
  // request of this beat for the bank is taken too.
  always_comb begin
    slot_request    = lane_request;
    slot_request[0] = lane_request[0] && !(lane_join && pop);
    push_count      = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      rank[l] = 3'd0;
      for (int m = 0; m < l; m++) begin
        rank[l] = rank[l] + {2'b00, slot_request[m]};
      end
      slot_accept[l] = slot_request[l] & (rank[l] < free);
      slot[l]        = tail + rank[l][1:0];
      push_count     = push_count + {2'b00, slot_accept[l]};
    end
    lane_accept    = slot_accept;
    lane_accept[0] = slot_accept[0] || merge;
  end

  // A join never meets a push on the last entry, because it leaves at
  // most LANES - 1 lanes to push.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (slot_accept[l]) begin
        entry_word[slot[l]]  <= lane_word[8*l +: 8];
        entry_depth[slot[l]] <= lane_depth[8*l +: 8];
        entry_color[slot[l]] <= lane_color[24*l +: 24];
      end
    end
    if (merge_write) begin
      entry_depth[last] <= lane_depth[7:0];
      entry_color[last] <= lane_color[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      head_q  <= head_q + {1'b0, pop};
      count_q <= count_q - {2'b00, pop} + push_count;
    end
  end

  // ===========================================================================
  // Issue, latch and capture stages
  // ===========================================================================

  assign rd_en   = pop;
  assign rd_addr = entry_word[head_q];

  logic        request_valid_q;
  logic [7:0]  request_word_q;
  logic [7:0]  request_depth_q;
  logic [23:0] request_color_q;

  logic        latch_valid_q;
  logic [7:0]  latch_word_q;
  logic [7:0]  latch_depth_q;
  logic [23:0] latch_color_q;

  logic        compare_valid_q;
  logic [7:0]  compare_word_q;
  logic [7:0]  compare_depth_q;
  logic [23:0] compare_color_q;
  logic [3:1]  hazard_q;

  logic        decision_valid_q;
  logic [7:0]  decision_word_q;
  logic [7:0]  decision_depth_q;
  logic        written_valid_q;
  logic [7:0]  written_word_q;
  logic [7:0]  written_depth_q;
  logic        landed_valid_q;
  logic [7:0]  landed_depth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q  <= 1'b0;
      latch_valid_q    <= 1'b0;
      compare_valid_q  <= 1'b0;
      decision_valid_q <= 1'b0;
      written_valid_q  <= 1'b0;
      landed_valid_q   <= 1'b0;
    end else begin
      request_valid_q  <= pop;
      latch_valid_q    <= request_valid_q;
      compare_valid_q  <= latch_valid_q;
      decision_valid_q <= wr_en;
      written_valid_q  <= decision_valid_q;
      landed_valid_q   <= written_valid_q;
    end
  end

  // Hazard match, one cycle ahead of the compare
  // A read latched one, two or three edges after the latch of an earlier
  // write to its word misses that write, so the compare takes the newest of
  // those writes instead of the read data.
  always_ff @(posedge clk) begin
    request_word_q  <= entry_word[head_q];

    // A winning join to the entry that issues now bypasses that entry
    if (merge_head) begin
      request_depth_q <= lane_depth[7:0];
      request_color_q <= lane_color[23:0];
    end else begin
      request_depth_q <= entry_depth[head_q];
      request_color_q <= entry_color[head_q];
    end

    latch_word_q    <= request_word_q;
    latch_depth_q   <= request_depth_q;
    latch_color_q   <= request_color_q;

    compare_word_q  <= latch_word_q;
    compare_depth_q <= latch_depth_q;
    compare_color_q <= latch_color_q;
    hazard_q[1]     <= latch_word_q == compare_word_q;
    hazard_q[2]     <= latch_word_q == decision_word_q;
    hazard_q[3]     <= latch_word_q == written_word_q;
  end

  // ===========================================================================
  // Select, compare and write decision
  // ===========================================================================

  logic [7:0] current_depth;

  always_comb begin
    if (hazard_q[1] && decision_valid_q) begin
      current_depth = decision_depth_q;
    end else if (hazard_q[2] && written_valid_q) begin
      current_depth = written_depth_q;
    end else if (hazard_q[3] && landed_valid_q) begin
      current_depth = landed_depth_q;
    end else begin
      current_depth = rd_depth;
    end
  end

  assign wr_en   = compare_valid_q && (compare_depth_q > current_depth);
  assign wr_addr = compare_word_q;
  assign wr_data = {compare_depth_q, compare_color_q};

  always_ff @(posedge clk) begin
    decision_word_q  <= compare_word_q;
    decision_depth_q <= compare_depth_q;
    written_word_q   <= decision_word_q;
    written_depth_q  <= decision_depth_q;
    landed_depth_q   <= written_depth_q;
  end

  assign idle = (count_q == 3'd0) && !request_valid_q && !latch_valid_q && !compare_valid_q;

endmodule
