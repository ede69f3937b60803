// ============================================================================
// nene_tb_pkg.sv : testbench constants, reference hash and key solver
// ============================================================================

package nene_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_ERROR          = 16'h000C;
  localparam logic [15:0] REG_SPILL_BASE_LO  = 16'h0010;
  localparam logic [15:0] REG_SPILL_BASE_HI  = 16'h0014;
  localparam logic [15:0] REG_SPILL_STRIDE   = 16'h0018;
  localparam logic [15:0] REG_AGG_BASE_LO    = 16'h0020;
  localparam logic [15:0] REG_AGG_BASE_HI    = 16'h0024;
  localparam logic [15:0] REG_AGG_COUNT      = 16'h0028;
  localparam logic [15:0] REG_AGG_PARTITION  = 16'h002C;
  localparam logic [15:0] REG_RESULT_BASE_LO = 16'h0030;
  localparam logic [15:0] REG_RESULT_BASE_HI = 16'h0034;
  localparam logic [15:0] REG_HASH_SEED      = 16'h0038;
  localparam logic [15:0] REG_REGION_FLAGS   = 16'h0040;
  localparam logic [15:0] REG_STASH_FLAGS    = 16'h0044;
  localparam logic [15:0] REG_PART_COUNT     = 16'h0080;
  localparam logic [15:0] REG_LANE_PAIRS     = 16'h00C0;
  localparam logic [15:0] REG_LANE_BUSY      = 16'h00C4;

  localparam logic [31:0] ID_VALUE = 32'h4E454E45;

  // CTRL commands
  localparam logic [31:0] START_PARTITION = 32'h1;
  localparam logic [31:0] START_PASS      = 32'h2;
  localparam logic [31:0] START_WRITEBACK = 32'h4;

  // STATUS bits
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_PARTITION_BUSY = 1;
  localparam int STATUS_PASS_BUSY      = 2;
  localparam int STATUS_WRITEBACK_BUSY = 3;
  localparam int STATUS_CLEAR_BUSY     = 4;
  localparam int STATUS_DONE           = 8;

  // ERROR bits
  localparam logic [31:0] ERROR_WRITE_RESP   = 32'h01;
  localparam logic [31:0] ERROR_READ_RESP    = 32'h02;
  localparam logic [31:0] ERROR_REGION_FULL  = 32'h04;
  localparam logic [31:0] ERROR_STASH_FULL   = 32'h08;
  localparam logic [31:0] ERROR_COMMAND_BUSY = 32'h10;
  localparam logic [31:0] ERROR_STREAM_KEEP  = 32'h20;
  localparam logic [31:0] ERROR_WRITE_BUSY   = 32'h40;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANE_REGISTERS = 4;
  localparam int PARTITIONS     = 16;
  localparam int GROUPS         = 256;
  localparam int PAGE_PAIRS     = 32;

  // Top under test and its lane count
`ifdef NENE_DAU4_1G
  localparam string DESIGN_TOP   = "nene_dau4_1g";
  localparam int    DESIGN_LANES = 4;
`elsif NENE_DAU4
  localparam string DESIGN_TOP   = "nene_dau4";
  localparam int    DESIGN_LANES = 4;
`else
  localparam string DESIGN_TOP   = "nene_dau";
  localparam int    DESIGN_LANES = 3;
`endif

  // ==========================================================================
  // Key hash
  // ==========================================================================

  localparam logic [55:0] HASH_ROW [22] = '{
    56'h38a77129e99a33, 56'hc792483f6652ba, 56'h9c81b3b9e1cdbf, 56'habf28f733768b2,
    56'h266839e83eb581, 56'hb275257f64c315, 56'he3d3d52b6eaab1, 56'h01553f4327d706,
    56'h46a1ddf4d467d7, 56'h66782918da7767, 56'h4be4ccaa1a8312, 56'h0ad57e73354c11,
    56'hc34cb3b2cf84ff, 56'h019acb11b8d915, 56'h0c176fa1703a4e, 56'h12fa5b0d43de46,
    56'hf780291fd4b7db, 56'hd51727a3eaee61, 56'ha8c7fd849d6a49, 56'hb18259d738131e,
    56'ha28d96d8cdc69d, 56'h4b6dd4ef2c61bb
  };

  function automatic logic [55:0] seed_addend(input logic [31:0] seed);
    return {seed[23:0], seed[31:0]};
  endfunction

  function automatic logic [21:0] reference_hash(input logic [55:0] key, input logic [31:0] seed);
    logic [55:0] mixed;
    logic [21:0] result;
    mixed = key + seed_addend(seed);
    for (int row = 0; row < 22; row++) begin
      result[row] = ^(mixed & HASH_ROW[row]);
    end
    return result;
  endfunction

  function automatic int key_partition(input logic [55:0] key, input logic [31:0] seed);
    logic [21:0] hash;
    hash = reference_hash(key, seed);
    return int'(hash[3:0]);
  endfunction

  // A three-lane tile spreads hash lane 3 over the others by its bucket bits
  function automatic int key_lane(input logic [55:0] key, input logic [31:0] seed, input int lanes);
    logic [21:0] hash;
    hash = reference_hash(key, seed);
    if (lanes == 3 && hash[5:4] == 2'd3) begin
      return int'(8'(hash[13:6] ^ hash[21:14])) % 3;
    end
    return int'(hash[5:4]);
  endfunction

  // ==========================================================================
  // Key solver
  // ==========================================================================

  // Returns a key whose hash bits selected by care equal target. The hash is
  // linear in key + seed over GF(2), so one row reduction solves it, and fill
  // supplies the free bits to give a different key for each call.
  function automatic logic [55:0] solve_key(input logic [21:0] target, input logic [21:0] care,
                                            input logic [55:0] fill, input logic [31:0] seed);
    logic [55:0] rows [22];
    logic        right [22];
    int          pivot [22];
    int          count;
    int          rank;
    logic [55:0] mixed;
    logic [55:0] swap_row;
    logic        swap_right;
    logic [55:0] pivot_bits;

    count = 0;
    for (int row = 0; row < 22; row++) begin
      if (care[row]) begin
        rows[count]  = HASH_ROW[row];
        right[count] = target[row];
        count++;
      end
    end

    // Reduced row echelon form
    rank = 0;
    for (int column = 0; column < 56 && rank < count; column++) begin
      int found;
      found = -1;
      for (int row = rank; row < count; row++) begin
        if (found < 0 && rows[row][column]) begin
          found = row;
        end
      end
      if (found >= 0) begin
        swap_row      = rows[found];
        swap_right    = right[found];
        rows[found]   = rows[rank];
        right[found]  = right[rank];
        rows[rank]    = swap_row;
        right[rank]   = swap_right;
        for (int row = 0; row < count; row++) begin
          if (row != rank && rows[row][column]) begin
            rows[row]  ^= rows[rank];
            right[row] ^= right[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end

    // Back substitution
    pivot_bits = '0;
    for (int row = 0; row < rank; row++) begin
      pivot_bits[pivot[row]] = 1'b1;
    end
    mixed = fill & ~pivot_bits;
    for (int row = 0; row < rank; row++) begin
      mixed[pivot[row]] = right[row] ^ (^(rows[row] & mixed));
    end
    return mixed - seed_addend(seed);
  endfunction

endpackage
