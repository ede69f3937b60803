// ============================================================================
// part_xbar.sv : four-to-eight pair crossbar with bank queues
// ============================================================================

module part_xbar (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   slot_valid,
  input  logic [11:0]  slot_bank,
  input  logic [27:0]  slot_row,
  input  logic [223:0] slot_key,

  output logic [7:0]   bank_write_enable,
  output logic [55:0]  bank_write_address,
  output logic [511:0] bank_write_data,
  output logic         empty
);

  localparam int QUEUE_DEPTH = 4;

  logic [6:0]  entry_row   [8][QUEUE_DEPTH];
  logic [55:0] entry_key   [8][QUEUE_DEPTH];
  logic [1:0]  write_index [8];
  logic [1:0]  read_index  [8];
  logic [2:0]  count       [8];

  // ---------------------------------------------------------------------------
  // Queue placement
  // ---------------------------------------------------------------------------

  // Pairs for one bank are queued in pair order. The allocator holds a credit
  // for every entry, so a queue never overflows.

  logic [3:0] pair_hits   [8];
  logic [1:0] pair_offset [8][4];
  logic [2:0] push_count  [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      push_count[bank] = 3'd0;
      for (int pair = 0; pair < 4; pair++) begin
        pair_hits[bank][pair]   = slot_valid[pair] & (slot_bank[3*pair +: 3] == 3'(bank));
        pair_offset[bank][pair] = push_count[bank][1:0];
        push_count[bank]        = push_count[bank] + {2'd0, pair_hits[bank][pair]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < 8; bank++) begin
        write_index[bank] <= 2'd0;
        read_index[bank]  <= 2'd0;
        count[bank]       <= 3'd0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        write_index[bank] <= write_index[bank] + push_count[bank][1:0];
        read_index[bank]  <= read_index[bank] + {1'b0, bank_write_enable[bank]};
        count[bank]       <= count[bank] + push_count[bank] - {2'd0, bank_write_enable[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (pair_hits[bank][pair]) begin
          entry_row[bank][write_index[bank] + pair_offset[bank][pair]] <= slot_row[7*pair +: 7];
          entry_key[bank][write_index[bank] + pair_offset[bank][pair]] <= slot_key[56*pair +: 56];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write_enable[bank]           = count[bank] != 3'd0;
      bank_write_address[7*bank +: 7]   = entry_row[bank][read_index[bank]];
      bank_write_data[64*bank +: 64]    = {8'd0, entry_key[bank][read_index[bank]]};
    end
  end

  always_comb begin
    empty = ~|slot_valid;
    for (int bank = 0; bank < 8; bank++) begin
      if (count[bank] != 3'd0) begin
        empty = 1'b0;
      end
    end
  end

endmodule
