// ============================================================================
// nene_pkg.sv : shared constants and the key hash
// ============================================================================

package nene_pkg;

  // Sizes
  localparam int PAIR_BITS      = 64;
  localparam int KEY_BITS       = 56;
  localparam int PAIRS_PER_BEAT = 4;
  localparam int PARTITIONS     = 16;
  localparam int BANKS          = 8;
  localparam int ADDR_BITS      = 40;

  // Hash masks, one per result bit; bit 0 first
  localparam logic [55:0] HASH_MASK [22] = '{
    56'h38a77129e99a33, 56'hc792483f6652ba, 56'h9c81b3b9e1cdbf, 56'habf28f733768b2,
    56'h266839e83eb581, 56'hb275257f64c315, 56'he3d3d52b6eaab1, 56'h01553f4327d706,
    56'h46a1ddf4d467d7, 56'h66782918da7767, 56'h4be4ccaa1a8312, 56'h0ad57e73354c11,
    56'hc34cb3b2cf84ff, 56'h019acb11b8d915, 56'h0c176fa1703a4e, 56'h12fa5b0d43de46,
    56'hf780291fd4b7db, 56'hd51727a3eaee61, 56'ha8c7fd849d6a49, 56'hb18259d738131e,
    56'ha28d96d8cdc69d, 56'h4b6dd4ef2c61bb
  };

  // Result fields
  localparam int HASH_PARTITION_LSB = 0;
  localparam int HASH_LANE_LSB      = 4;
  localparam int HASH_BUCKET0_LSB   = 6;
  localparam int HASH_BUCKET1_LSB   = 14;

  // The seed is added, not XORed, so that a new seed changes which keys collide.
  function automatic logic [21:0] hash_key(input logic [55:0] key, input logic [31:0] seed);
    logic [55:0] mixed;
    logic [21:0] result;
    mixed = key + {seed[23:0], seed[31:0]};
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      result[bit_index] = ^(mixed & HASH_MASK[bit_index]);
    end
    return result;
  endfunction

endpackage
