// ============================================================================
// hash_unit.sv : registered key hash for one pair
// ============================================================================

module hash_unit (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] seed,
  input  logic [55:0] key,
  output logic [3:0]  partition,
  output logic [1:0]  lane,
  output logic [7:0]  bucket0,
  output logic [7:0]  bucket1
);

  logic [21:0] hash;

  assign hash = nene_pkg::hash_key(key, seed);

  // Output register
  always_ff @(posedge clk) begin
    if (enable) begin
      partition <= hash[nene_pkg::HASH_LANE_LSB-1:nene_pkg::HASH_PARTITION_LSB];
      lane      <= hash[nene_pkg::HASH_BUCKET0_LSB-1:nene_pkg::HASH_LANE_LSB];
      bucket0   <= hash[nene_pkg::HASH_BUCKET1_LSB-1:nene_pkg::HASH_BUCKET0_LSB];
      bucket1   <= hash[21:nene_pkg::HASH_BUCKET1_LSB];
    end
  end

endmodule
