// ============================================================================
// lane_stash.sv : eight-entry stash of a cuckoo lane
// ============================================================================

module lane_stash (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        push,
  input  logic [55:0] push_key,
  input  logic [55:0] lookup_key,
  output logic        match,
  output logic        overflow
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][55:0] entry_key;
  logic [3:0]               entry_count;
  logic [ENTRIES-1:0]       entry_match;
  logic                     stash_full;

  assign stash_full = entry_count == 4'(ENTRIES);

  // Lookup compare
  for (genvar index = 0; index < ENTRIES; index++) begin : g_match
    assign entry_match[index] = entry_valid[index] & (entry_key[index] == lookup_key);
  end

  assign match = |entry_match;

  // Entries fill in order and are dropped only by a clear
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
      entry_count <= '0;
      overflow    <= 1'b0;
    end else begin
      overflow <= push & stash_full;
      if (push && !stash_full) begin
        entry_valid[entry_count[2:0]] <= 1'b1;
        entry_count                   <= entry_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !stash_full) begin
      entry_key[entry_count[2:0]] <= push_key;
    end
  end

endmodule
