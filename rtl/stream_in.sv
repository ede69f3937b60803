// ============================================================================
// stream_in.sv : pair stream skid buffer and keep check
// ============================================================================

module stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         partition_start,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_pairs,
  output logic [3:0]   beat_present,
  output logic         beat_last,

  output logic         keep_error
);

  // ---------------------------------------------------------------------------
  // Keep check
  // ---------------------------------------------------------------------------

  logic [3:0] port_present;
  logic [3:0] port_mixed;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      port_present[pair] = &s_axis_tkeep[8*pair +: 8];
      port_mixed[pair]   = |s_axis_tkeep[8*pair +: 8] & ~port_present[pair];
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic         accepting_q;
  logic         ready_q;
  logic         skid_valid_q;
  logic [255:0] skid_pairs_q;
  logic [3:0]   skid_present_q;
  logic         skid_last_q;

  logic take;
  logic out_free;
  logic accepting_next;
  logic skid_valid_next;

  assign take     = s_axis_tvalid & ready_q;
  assign out_free = ~beat_valid | beat_ready;

  always_comb begin
    accepting_next = accepting_q;
    if (partition_start) begin
      accepting_next = 1'b1;
    end else if (take & s_axis_tlast) begin
      accepting_next = 1'b0;
    end

    skid_valid_next = skid_valid_q;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting_q  <= 1'b0;
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      beat_valid   <= 1'b0;
      keep_error   <= 1'b0;
    end else begin
      accepting_q  <= accepting_next;
      ready_q      <= accepting_next & ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (out_free) begin
        beat_valid <= skid_valid_q | take;
      end
      keep_error <= take & |port_mixed;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (take & ~out_free) begin
      skid_pairs_q   <= s_axis_tdata;
      skid_present_q <= port_present;
      skid_last_q    <= s_axis_tlast;
    end

    if (out_free) begin
      if (skid_valid_q) begin
        beat_pairs   <= skid_pairs_q;
        beat_present <= skid_present_q;
        beat_last    <= skid_last_q;
      end else begin
        beat_pairs   <= s_axis_tdata;
        beat_present <= port_present;
        beat_last    <= s_axis_tlast;
      end
    end
  end

  assign s_axis_tready = ready_q;

endmodule
