// ============================================================================
// lane_dealer.sv : deals hashed pairs to the cuckoo lane queues
// ============================================================================

module lane_dealer #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  // Hashed beat
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [255:0]                beat_pairs,
  input  logic [3:0]                  beat_present,
  input  logic [7:0]                  hashed_lane,
  input  logic [31:0]                 hashed_bucket0,
  input  logic [31:0]                 hashed_bucket1,

  // Lane inputs
  output logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_ready,
  output logic [LANES-1:0][55:0]      lane_key,
  output logic [LANES-1:0][7:0]       lane_bucket0,
  output logic [LANES-1:0][7:0]       lane_bucket1,
  output logic [LANES-1:0]            lane_queued,
  output logic                        idle
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_BITS  = 56 + 8 + 8;

  // ==========================================================================
  // Pair routing
  // ==========================================================================

  logic [3:0][1:0]            target;
  logic [3:0][ENTRY_BITS-1:0] pair_entry;
  logic [LANES-1:0][3:0]      sends;
  logic [LANES-1:0][3:0][2:0] rank;
  logic [LANES-1:0][2:0]      needed;
  logic [LANES-1:0]           fits;
  logic                       accept;

  // With three lanes the fourth hash lane is spread over the others by the
  // bucket bits modulo 3, which keeps every table row equally likely.
  function automatic logic [1:0] fold_lane(input logic [1:0] lane, input logic [7:0] mix);
    if (LANES == 4 || lane != 2'd3) begin
      return lane;
    end
    return 2'(mix % 8'd3);
  endfunction

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      target[pair]     = fold_lane(hashed_lane[2*pair +: 2],
                                   hashed_bucket0[8*pair +: 8] ^ hashed_bucket1[8*pair +: 8]);
      pair_entry[pair] = {hashed_bucket1[8*pair +: 8],
                          hashed_bucket0[8*pair +: 8],
                          beat_pairs[64*pair +: 56]};
    end
  end

  // Pairs per lane and their order within the beat
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 4; pair++) begin
        sends[lane][pair] = beat_present[pair] & (target[pair] == 2'(lane));
      end
      rank[lane][0] = 3'd0;
      for (int pair = 1; pair < 4; pair++) begin
        rank[lane][pair] = rank[lane][pair-1] + 3'(sends[lane][pair-1]);
      end
      needed[lane] = rank[lane][3] + 3'(sends[lane][3]);
    end
  end

  // A beat is taken whole, so it waits until every lane has room for its share.
  assign beat_ready = ~rst & (&fits);
  assign accept     = beat_valid & beat_ready;

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [ENTRY_BITS-1:0] queue [DEPTH];
    logic [2:0]            head;
    logic [2:0]            tail;
    logic [3:0]            fill;
    logic [3:0]            free;
    logic                  pop;
    logic [ENTRY_BITS-1:0] head_entry;

    logic [3:0][1:0]            bank_rank;
    logic [3:0]                 bank_row;
    logic [3:0]                 bank_write;
    logic [3:0][ENTRY_BITS-1:0] bank_entry;

    assign fits[lane] = {1'b0, needed[lane]} <= free;
    assign pop        = (fill != '0) & (~lane_valid[lane] | lane_ready[lane]);
    assign head_entry = queue[head];

    // Pair of rank r goes to entry tail + r. The entries form four banks by
    // the low index bits, so each bank takes at most one pair a beat and
    // its rank and row follow from tail alone.
    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_rank[bank]  = 2'(bank) - tail[1:0];
        bank_row[bank]   = tail[2] ^ (2'(bank) < tail[1:0]);
        bank_write[bank] = accept & ({1'b0, bank_rank[bank]} < needed[lane]);
        bank_entry[bank] = pair_entry[0];
        for (int pair = 1; pair < 4; pair++) begin
          if (sends[lane][pair] && rank[lane][pair][1:0] == bank_rank[bank]) begin
            bank_entry[bank] = pair_entry[pair];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_write[bank]) begin
          queue[{bank_row[bank], 2'(bank)}] <= bank_entry[bank];
        end
      end
    end

    // Pointers and occupancy
    always_ff @(posedge clk) begin
      if (rst) begin
        head       <= '0;
        tail       <= '0;
        fill       <= '0;
        free       <= 4'(DEPTH);
      end else begin
        head       <= head + 3'(pop);
        tail       <= tail + (accept ? needed[lane] : 3'd0);
        fill       <= fill + (accept ? 4'(needed[lane]) : 4'd0) - 4'(pop);
        free       <= free - (accept ? 4'(needed[lane]) : 4'd0) + 4'(pop);
      end
    end

    // Output stage
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
      end else if (!lane_valid[lane] || lane_ready[lane]) begin
        lane_valid[lane] <= fill != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        lane_key[lane]     <= head_entry[55:0];
        lane_bucket0[lane] <= head_entry[63:56];
        lane_bucket1[lane] <= head_entry[71:64];
      end
    end

    assign lane_queued[lane] = (fill != '0) | lane_valid[lane];

  end

  assign idle = ~|lane_queued;

endmodule
