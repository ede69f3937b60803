// ============================================================================
// cuckoo_lane.sv : one cuckoo-hash lane with stash and count table
// ============================================================================

module cuckoo_lane
  import nene_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] seed,
  input  logic        pass_start,
  input  logic [7:0]  epoch,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [55:0] in_key,
  input  logic [7:0]  in_bucket0,
  input  logic [7:0]  in_bucket1,
  output logic        idle,
  output logic        stash_overflow,
  output logic        retire,
  output logic        holding,
  input  logic        wb_active,
  input  logic        wb_read,
  input  logic [6:0]  wb_read_row,
  output logic [63:0] wb_read_data,
  input  logic        wb_write,
  input  logic [6:0]  wb_write_row
);

  localparam int STEP_LIMIT  = 32;
  localparam int QUEUE_DEPTH = 2;

  // A slot holds the key in stored form: both bucket indices from the hash
  // units in bits 15:0 and the seeded sum without its bits 21:6 above them. The
  // bucket masks restricted to sum bits 21:6 are invertible, so the stored form
  // is unique to the key, and a victim's other bucket is read from its slot.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [55:0] stored_form(input logic [55:0] key, input logic [31:0] key_seed,
                                              input logic [15:0] buckets);
    logic [55:0] mixed;
    mixed = key + {key_seed[23:0], key_seed};
    return {mixed[55:22], mixed[5:0], buckets};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Bucket index of a stored key in table 0 or 1
  function automatic logic [7:0] bucket_of(input logic [15:0] buckets, input logic table_select);
    return table_select ? buckets[15:8] : buckets[7:0];
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic lane_busy;
  logic clock_enable;

  assign clock_enable = rst | clear_busy | clear_start | pass_start | in_valid | lane_busy | wb_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Table clear
  logic       clear_counts;
  logic [7:0] clear_row;

  // Lookup return stage
  logic            lookup_valid;
  logic [55:0]     lookup_key;
  logic [7:0]      lookup_group;
  logic [1:0][7:0] lookup_row;

  // Walker return stage
  logic        walk_valid;
  logic [55:0] walk_key;
  logic        walk_table;
  logic [7:0]  walk_row;
  logic [5:0]  walk_steps;

  // Buckets as returned, after the bypass
  logic [1:0][127:0] returned_bucket;

  // Execute stage
  logic        execute_valid;
  logic        execute_lookup;
  logic        execute_hit;
  logic        execute_full;
  logic        execute_evict;
  logic        execute_table;
  logic [7:0]  execute_row;
  logic        execute_slot;
  logic [55:0] execute_key;
  logic [7:0]  execute_group;
  logic [5:0]  execute_steps;

  // Eviction queue
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][55:0] queue_key;
  logic [QUEUE_DEPTH-1:0]       queue_table;

  // Victim choice when no candidate qualifies
  logic [15:0] lfsr;

  // Tables
  logic [1:0]        table_enable;
  logic [1:0]        table_write;
  logic [1:0][7:0]   table_address;
  logic [127:0]      table_write_data;
  logic [1:0][127:0] table_read_data;

  // ==========================================================================
  // Execute stage
  // ==========================================================================

  logic [127:0] execute_bucket;
  logic [63:0]  kept_slot;
  logic [55:0]  victim_key;
  logic [63:0]  placed_slot;
  logic [127:0] execute_write_data;
  logic         walker_free;
  logic         displace;
  logic         push;
  logic         execute_write;
  logic         execute_write_full;

  assign execute_bucket = returned_bucket[execute_table];
  assign victim_key     = execute_slot ? execute_bucket[119:64] : execute_bucket[55:0];
  assign kept_slot      = execute_slot ? execute_bucket[63:0] : execute_bucket[127:64];
  assign placed_slot    = {epoch, execute_key};

  assign execute_write_data = execute_slot ? {placed_slot, kept_slot} : {kept_slot, placed_slot};
  assign execute_write_full = kept_slot[63:56] == epoch;

  // A new key whose four slots were full displaces its victim only when the
  // walker is free to take it, and otherwise waits in the eviction queue.
  assign walker_free   = ~walk_valid;
  assign displace      = execute_valid & (execute_evict | (execute_full & walker_free));
  assign push          = execute_valid & execute_full & ~walker_free;
  assign execute_write = execute_valid & ~execute_hit & ~push;

  // ==========================================================================
  // Walker read and lookup issue
  // ==========================================================================

  logic        queue_start;
  logic        walker_read;
  logic        walker_read_table;
  logic [55:0] walker_read_key;
  logic [7:0]  walker_read_row;
  logic [5:0]  walker_read_steps;
  logic [1:0]  pending;
  logic        issue;

  // Queued keys start a walk when the tables are not written this cycle
  assign queue_start = queue_valid[0] & walker_free & ~execute_write;
  assign walker_read = displace | queue_start;

  assign walker_read_table = displace ? ~execute_table : queue_table[0];
  assign walker_read_key   = displace ? victim_key : queue_key[0];
  assign walker_read_row   = bucket_of(walker_read_key[15:0], walker_read_table);
  assign walker_read_steps = displace ? execute_steps : 6'd0;

  // Keys that may still enter the queue bound the lookups in flight
  assign pending  = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(lookup_valid) + 2'(execute_valid & execute_full);
  assign in_ready = ~rst & ~clear_busy & ~execute_write & ~walker_read & (pending < 2'(QUEUE_DEPTH));
  assign issue    = in_valid & in_ready;

  // ==========================================================================
  // Table ports
  // ==========================================================================

  assign table_write_data = clear_busy ? '0 : execute_write_data;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_port
    always_comb begin
      table_enable[table_index]  = 1'b1;
      table_write[table_index]   = 1'b0;
      table_address[table_index] = (table_index == 0) ? in_bucket0 : in_bucket1;
      if (clear_busy) begin
        table_write[table_index]   = 1'b1;
        table_address[table_index] = clear_row;
      end else if (execute_write && execute_table == 1'(table_index)) begin
        table_write[table_index]   = 1'b1;
        table_address[table_index] = execute_row;
      end else if (walker_read && walker_read_table == 1'(table_index)) begin
        table_address[table_index] = walker_read_row;
      end else if (!issue) begin
        table_enable[table_index] = 1'b0;
      end
    end

    sram_256x128 u_table (
      .clk        (gated_clk),
      .enable     (table_enable[table_index]),
      .write      (table_write[table_index]),
      .address    (table_address[table_index]),
      .write_data (table_write_data),
      .read_data  (table_read_data[table_index])
    );
  end

  // ==========================================================================
  // Read to decision
  // ==========================================================================

  logic [1:0][7:0]   return_row;
  logic [1:0]        bypass;
  logic [1:0][127:0] current_bucket;
  logic [1:0][1:0]   slot_valid;
  logic [1:0][1:0]   slot_match;
  logic [1:0][1:0]   other_full;
  logic [1:0]        table0_full;
  logic [1:0]        table1_full;
  logic [1:0][7:0]   table0_rows;
  logic [1:0][7:0]   table1_rows;
  logic              stash_match;
  logic              side_match;
  logic              lookup_hit;

  // Bypass of the write issued in the return cycle
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_bypass
    assign return_row[table_index]     = lookup_valid ? lookup_row[table_index] : walk_row;
    assign bypass[table_index]         = execute_write & (execute_table == 1'(table_index)) &
                                         (execute_row == return_row[table_index]);
    assign current_bucket[table_index] = bypass[table_index] ? execute_write_data
                                                             : table_read_data[table_index];
  end

  // Slot compares
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign slot_valid[table_index][slot] = current_bucket[table_index][64*slot+56 +: 8] == epoch;
      assign slot_match[table_index][slot] = slot_valid[table_index][slot] &
                                             (current_bucket[table_index][64*slot +: 56] == lookup_key);
    end
  end

  // Other buckets of the candidate victims
  for (genvar slot = 0; slot < 2; slot++) begin : g_other
    assign table1_rows[slot]   = current_bucket[0][64*slot+8 +: 8];
    assign table0_rows[slot]   = current_bucket[1][64*slot +: 8];
    assign other_full[0][slot] = table1_full[slot];
    assign other_full[1][slot] = table0_full[slot];
  end

  lane_full_bits u_full_bits (
    .clk         (gated_clk),
    .clear       (rst | pass_start | clear_start),
    .write       (execute_write),
    .write_table (execute_table),
    .write_row   (execute_row),
    .write_full  (execute_write_full),
    .table0_rows (table0_rows),
    .table0_full (table0_full),
    .table1_rows (table1_rows),
    .table1_full (table1_full)
  );

  // Keys held outside the tables
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic                   victim_match;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_match
    assign queue_match[entry] = queue_valid[entry] & (queue_key[entry] == lookup_key);
  end

  assign victim_match  = displace & (victim_key == lookup_key);
  assign side_match    = stash_match | (|queue_match) | victim_match;
  assign lookup_hit    = (|slot_match) | side_match;

  // Lookup decision: T0 first, then T1, then a victim whose other bucket has room
  logic       lookup_table;
  logic       lookup_slot;
  logic       lookup_full;
  logic [3:0] candidate;

  assign candidate = {~other_full[1][1], ~other_full[1][0], ~other_full[0][1], ~other_full[0][0]};

  always_comb begin
    lookup_full  = 1'b0;
    lookup_table = 1'b0;
    lookup_slot  = 1'b0;
    if (!slot_valid[0][0]) begin
      lookup_slot = 1'b0;
    end else if (!slot_valid[0][1]) begin
      lookup_slot = 1'b1;
    end else if (!slot_valid[1][0]) begin
      lookup_table = 1'b1;
    end else if (!slot_valid[1][1]) begin
      lookup_table = 1'b1;
      lookup_slot  = 1'b1;
    end else begin
      lookup_full = 1'b1;
      if (candidate[0]) begin
        lookup_slot = 1'b0;
      end else if (candidate[1]) begin
        lookup_slot = 1'b1;
      end else if (candidate[2]) begin
        lookup_table = 1'b1;
      end else if (candidate[3]) begin
        lookup_table = 1'b1;
        lookup_slot  = 1'b1;
      end else begin
        lookup_table = lfsr[1];
        lookup_slot  = lfsr[0];
      end
    end
  end

  // Walker decision: an empty slot ends the walk, a full bucket gives the next victim
  logic [1:0] walk_slot_valid;
  logic [1:0] walk_other_full;
  logic       walk_place;
  logic       walk_slot;
  logic       walk_limit;
  logic       stash_push;

  assign walk_slot_valid = slot_valid[walk_table];
  assign walk_other_full = other_full[walk_table];
  assign walk_place      = ~&walk_slot_valid;
  assign walk_limit      = walk_steps >= 6'(STEP_LIMIT);
  assign stash_push      = walk_valid & ~walk_place & walk_limit;

  always_comb begin
    if (walk_place) begin
      walk_slot = walk_slot_valid[0];
    end else if (!walk_other_full[0]) begin
      walk_slot = 1'b0;
    end else if (!walk_other_full[1]) begin
      walk_slot = 1'b1;
    end else begin
      walk_slot = lfsr[0];
    end
  end

  lane_stash u_stash (
    .clk        (gated_clk),
    .rst        (rst),
    .clear      (pass_start),
    .push       (stash_push),
    .push_key   (walk_key),
    .lookup_key (lookup_key),
    .match      (stash_match),
    .overflow   (stash_overflow)
  );

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic [55:0] in_stored_key;

  assign in_stored_key = stored_form(in_key, seed, {in_bucket1, in_bucket0});

  // Control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_valid  <= 1'b0;
      walk_valid    <= 1'b0;
      execute_valid <= 1'b0;
      queue_valid   <= '0;
      lfsr          <= 16'hACE1;
    end else begin
      lookup_valid  <= issue;
      walk_valid    <= walker_read;
      execute_valid <= lookup_valid | (walk_valid & ~stash_push);
      lfsr          <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      if (push) begin
        queue_valid[queue_valid[0]] <= 1'b1;
      end else if (queue_start) begin
        queue_valid <= {1'b0, queue_valid[1]};
      end
    end
  end

  // Lookup return stage
  always_ff @(posedge gated_clk) begin
    if (issue) begin
      lookup_key   <= in_stored_key;
      lookup_group <= in_key[55:48];
    end
  end

  // The stored key holds both bucket indices in its low bits
  assign lookup_row = lookup_key[15:0];

  // Walker return stage
  always_ff @(posedge gated_clk) begin
    if (walker_read) begin
      walk_key   <= walker_read_key;
      walk_table <= walker_read_table;
      walk_row   <= walker_read_row;
      walk_steps <= walker_read_steps;
    end
  end

  // Returned buckets
  always_ff @(posedge gated_clk) begin
    if (lookup_valid || walk_valid) begin
      returned_bucket <= current_bucket;
    end
  end

  // Execute stage
  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      execute_lookup <= 1'b1;
      execute_hit    <= lookup_hit;
      execute_full   <= ~lookup_hit & lookup_full;
      execute_evict  <= 1'b0;
      execute_table  <= lookup_table;
      execute_row    <= lookup_row[lookup_table];
      execute_slot   <= lookup_slot;
      execute_key    <= lookup_key;
      execute_group  <= lookup_group;
      execute_steps  <= 6'd1;
    end else if (walk_valid) begin
      execute_lookup <= 1'b0;
      execute_hit    <= 1'b0;
      execute_full   <= 1'b0;
      execute_evict  <= ~walk_place;
      execute_table  <= walk_table;
      execute_row    <= walk_row;
      execute_slot   <= walk_slot;
      execute_key    <= walk_key;
      execute_steps  <= walk_steps + 6'd1;
    end
  end

  // Eviction queue, which keeps the chosen victim's table to read it first
  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_key[queue_valid[0]]   <= execute_key;
      queue_table[queue_valid[0]] <= execute_table;
    end else if (queue_start) begin
      queue_key[0]   <= queue_key[1];
      queue_table[0] <= queue_table[1];
    end
  end

  // ==========================================================================
  // Table clear
  // ==========================================================================

  // After a reset the count table is cleared together with both tables
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_busy   <= 1'b1;
      clear_counts <= 1'b1;
      clear_row    <= '0;
    end else if (clear_start) begin
      clear_busy   <= 1'b1;
      clear_counts <= 1'b0;
      clear_row    <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_busy   <= 1'b0;
        clear_counts <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Count table
  // ==========================================================================

  logic count_busy;

  lane_count_table u_count_table (
    .clk             (gated_clk),
    .rst             (rst),
    .increment       (execute_valid & execute_lookup & ~execute_hit),
    .increment_group (execute_group),
    .clear           (clear_busy & clear_counts & ~clear_row[7]),
    .clear_row       (clear_row[6:0]),
    .wb_active       (wb_active),
    .wb_read         (wb_read),
    .wb_read_row     (wb_read_row),
    .wb_read_data    (wb_read_data),
    .wb_write        (wb_write),
    .wb_write_row    (wb_write_row),
    .busy            (count_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic pairs_held;

  assign pairs_held = lookup_valid | execute_valid | walk_valid | queue_valid[0];
  assign lane_busy  = pairs_held | count_busy | stash_overflow;
  assign holding    = in_valid | pairs_held;
  assign idle       = ~clear_busy & ~lane_busy;
  assign retire     = execute_valid & execute_lookup;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Lookup and walker decisions never share a cycle, the queue never overflows,
  // and the buckets from the hash units agree with the lane's seed. The checks
  // start after the first reset, since the state is arbitrary before it; the
  // flag drives nothing else and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && reset_seen) begin
      assert (!(lookup_valid && walk_valid));
      assert (!(push && queue_valid[QUEUE_DEPTH-1]));
      assert (!(push && queue_start));
      assert (!(push && lookup_valid));
      assert (!issue || hash_key(in_key, seed)[21:6] == {in_bucket1, in_bucket0});
    end
  end

endmodule
