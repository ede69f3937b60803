// ============================================================================
// part_alloc.sv : partition slot allocation and input stall
// ============================================================================

module part_alloc (
  input  logic         clk,
  input  logic         rst,
  input  logic         partition_start,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_pairs,
  input  logic [3:0]   beat_present,
  input  logic         beat_last,
  input  logic [15:0]  hashed_partition,

  output logic [3:0]   slot_valid,
  output logic [11:0]  slot_bank,
  output logic [27:0]  slot_row,
  output logic [223:0] slot_key,
  input  logic [7:0]   bank_write_enable,

  output logic [31:0]  page_full,
  input  logic [31:0]  page_free,
  output logic [79:0]  fill_count,
  output logic         stream_end
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Two entries written by pointer, so beat_ready is a register and the stall
  // decision below moves only the pointers, not the stored beats.

  logic [223:0] entry_keys_q      [2];
  logic [3:0]   entry_present_q   [2];
  logic         entry_last_q      [2];
  logic [15:0]  entry_partition_q [2];
  logic [4:0]   entry_rank_q      [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   entries_q;

  logic [223:0] incoming_keys;
  logic [4:0]   incoming_rank;
  logic         take;
  logic         advance;
  logic [1:0]   entries_next;

  // Rank of each pair among earlier pairs of its partition in the beat. Pair 0
  // always ranks 0 and pair 1 at most 1, so five bits hold the four ranks.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] ranks;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int pair = 0; pair < 4; pair++) begin
      logic [1:0] rank;
      incoming_keys[56*pair +: 56] = beat_pairs[64*pair +: 56];
      rank = 2'd0;
      for (int earlier = 0; earlier < pair; earlier++) begin
        if (beat_present[earlier] && hashed_partition[4*earlier +: 4] == hashed_partition[4*pair +: 4]) begin
          rank = rank + 2'd1;
        end
      end
      ranks[2*pair +: 2] = rank;
    end
    incoming_rank = {ranks[7:4], ranks[2]};
  end

  assign take         = beat_valid & beat_ready;
  assign entries_next = entries_q + {1'b0, take} - {1'b0, advance};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      entries_q    <= 2'd0;
      beat_ready   <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q ^ take;
      read_slot_q  <= read_slot_q ^ advance;
      entries_q    <= entries_next;
      beat_ready   <= entries_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_keys_q[write_slot_q]      <= incoming_keys;
      entry_present_q[write_slot_q]   <= beat_present;
      entry_last_q[write_slot_q]      <= beat_last;
      entry_partition_q[write_slot_q] <= hashed_partition;
      entry_rank_q[write_slot_q]      <= incoming_rank;
    end
  end

  // The control fields of the head beat have their own register, which keeps
  // the slot multiplexer out of the stall decision.

  logic         head_valid;
  logic [223:0] head_keys;
  logic [3:0]   head_present;
  logic         head_last;
  logic [15:0]  head_partition;
  logic [4:0]   head_rank;
  logic         head_load;
  logic         head_from_slot;

  assign head_valid     = entries_q != 2'd0;
  assign head_keys      = entry_keys_q[read_slot_q];
  assign head_load      = (entries_q == 2'd0) | advance;
  assign head_from_slot = entries_q == 2'd2;

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (head_from_slot) begin
        head_present   <= entry_present_q[~read_slot_q];
        head_last      <= entry_last_q[~read_slot_q];
        head_partition <= entry_partition_q[~read_slot_q];
        head_rank      <= entry_rank_q[~read_slot_q];
      end else begin
        head_present   <= beat_present;
        head_last      <= beat_last;
        head_partition <= hashed_partition;
        head_rank      <= incoming_rank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition state
  // ---------------------------------------------------------------------------

  logic [4:0]  fill_q      [16];
  logic [15:0] open_page_q;
  logic [31:0] page_busy_q;
  logic [2:0]  credit_q    [8];
  logic        stream_end_q;

  // ---------------------------------------------------------------------------
  // Slot assignment
  // ---------------------------------------------------------------------------

  logic [3:0] pair_partition [4];
  logic [1:0] pair_rank      [4];
  logic [5:0] pair_sum       [4];
  logic       pair_page      [4];
  logic [2:0] pair_bank      [4];
  logic [6:0] pair_row       [4];
  logic [3:0] pair_fits;
  logic [3:0] pair_fills_page;

  always_comb begin
    logic [7:0] ranks;
    ranks = {head_rank[4:1], 1'b0, head_rank[0], 2'd0};
    for (int pair = 0; pair < 4; pair++) begin
      logic        open_page;
      logic        open_busy;
      logic        other_busy;
      pair_partition[pair] = head_partition[4*pair +: 4];
      pair_rank[pair]      = ranks[2*pair +: 2];

      open_page  = open_page_q[pair_partition[pair]];
      open_busy  = page_busy_q[{pair_partition[pair], open_page}];
      other_busy = page_busy_q[{pair_partition[pair], ~open_page}];

      pair_sum[pair]  = {1'b0, fill_q[pair_partition[pair]]} + {4'd0, pair_rank[pair]};
      pair_page[pair] = open_page ^ pair_sum[pair][5];
      pair_bank[pair] = {pair_partition[pair][3], pair_sum[pair][1:0]};
      pair_row[pair]  = {pair_partition[pair][2:0], pair_page[pair], pair_sum[pair][4:2]};

      pair_fits[pair]       = ~head_present[pair] | (~open_busy & (~pair_sum[pair][5] | ~other_busy));
      pair_fills_page[pair] = head_present[pair] & (pair_sum[pair][4:0] == 5'd31);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank queue space
  // ---------------------------------------------------------------------------

  logic [2:0] bank_need [8];
  logic [7:0] bank_fits;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_need[bank] = 3'd0;
      for (int pair = 0; pair < 4; pair++) begin
        if (head_present[pair] && pair_bank[pair] == 3'(bank)) begin
          bank_need[bank] = bank_need[bank] + 3'd1;
        end
      end
      bank_fits[bank] = bank_need[bank] <= credit_q[bank];
    end
  end

  assign advance = head_valid & (&pair_fits) & (&bank_fits);

  // ---------------------------------------------------------------------------
  // Fill pointers
  // ---------------------------------------------------------------------------

  logic [2:0]  partition_count [16];
  logic [31:0] filled_pages;

  always_comb begin
    filled_pages = 32'd0;
    for (int partition = 0; partition < 16; partition++) begin
      partition_count[partition] = 3'd0;
      for (int pair = 0; pair < 4; pair++) begin
        if (head_present[pair] && pair_partition[pair] == 4'(partition)) begin
          partition_count[partition] = partition_count[partition] + 3'd1;
        end
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_fills_page[pair]) begin
        filled_pages[{pair_partition[pair], pair_page[pair]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || partition_start) begin
      for (int partition = 0; partition < 16; partition++) begin
        fill_q[partition] <= 5'd0;
      end
      open_page_q  <= 16'd0;
      page_busy_q  <= 32'd0;
      stream_end_q <= 1'b0;
      page_full    <= 32'd0;
    end else begin
      if (advance) begin
        for (int partition = 0; partition < 16; partition++) begin
          logic [5:0] next_fill;
          next_fill = {1'b0, fill_q[partition]} + {3'd0, partition_count[partition]};
          fill_q[partition]      <= next_fill[4:0];
          open_page_q[partition] <= open_page_q[partition] ^ next_fill[5];
        end
      end
      page_busy_q  <= (page_busy_q | (advance ? filled_pages : 32'd0)) & ~page_free;
      stream_end_q <= stream_end_q | (advance & head_last);
      page_full    <= advance ? filled_pages : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue credits
  // ---------------------------------------------------------------------------

  logic [2:0] credit_returned [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      credit_returned[bank] = credit_q[bank] + {2'd0, bank_write_enable[bank]};
    end
  end

  // A credit is an entry of a bank queue, taken when a pair is assigned and
  // returned when the crossbar writes the entry to its bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < 8; bank++) begin
        credit_q[bank] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (advance) begin
          credit_q[bank] <= credit_returned[bank] - bank_need[bank];
        end else begin
          credit_q[bank] <= credit_returned[bank];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= advance ? head_present : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      slot_bank[3*pair +: 3] <= pair_bank[pair];
      slot_row[7*pair +: 7]  <= pair_row[pair];
    end
    slot_key <= head_keys;
  end

  always_comb begin
    for (int partition = 0; partition < 16; partition++) begin
      fill_count[5*partition +: 5] = fill_q[partition];
    end
  end

  assign stream_end = stream_end_q;

endmodule
