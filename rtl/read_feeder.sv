// ============================================================================
// read_feeder.sv : pass read bursts and pair beat skid buffer
// ============================================================================

module read_feeder (
  input  logic         clk,
  input  logic         rst,

  // Pass command
  input  logic         start,
  input  logic [39:8]  base,
  input  logic [23:0]  count,
  output logic         busy,
  output logic         read_error,

  // AXI read client
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [39:0]  ar_addr,
  output logic [7:0]   ar_len,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic         r_last,
  input  logic         r_error,

  // Pair beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_pairs,
  output logic [3:0]   beat_present,
  output logic         beat_last
);

  localparam int MAX_BURSTS = 8;

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic [19:0]  request_bursts;
  logic [2:0]   tail_beats;
  logic [1:0]   tail_pairs;
  logic [39:8]  ar_page;
  logic [3:0]   outstanding;
  logic [2:0]   ar_beats;

  logic         accept;
  logic         ar_slot_free;
  logic         final_burst;
  logic [3:0]   burst_beats;
  logic         requests_done;
  logic         issue;
  logic         r_fire;
  logic         discard;
  logic         push;
  logic         output_load;
  logic         final_beat;
  logic [3:1]   final_present;

  logic [3:1]   later_present;
  logic         skid_valid;
  logic         skid_last;
  logic [223:0] skid_keys;
  logic [223:0] beat_keys;
  logic [223:0] r_keys;

  assign accept = start & ~busy;

  // Next burst
  assign ar_slot_free  = ~ar_valid | ar_ready;
  assign final_burst   = request_bursts == 20'd1;
  assign burst_beats   = (final_burst && tail_beats != '0) ? {1'b0, tail_beats} : 4'd8;
  assign requests_done = request_bursts == '0;

  // Bursts are requested without reserving room for their beats. The R channel
  // is held instead while the pair output stalls, and the slave keeps the beat.
  assign issue = ar_slot_free
               & ~requests_done
               & (outstanding != 4'(MAX_BURSTS));

  // R channel
  assign r_ready     = ~rst & ~skid_valid;
  assign r_fire      = r_valid & r_ready;
  assign discard     = r_fire & r_error;
  assign push        = r_fire & ~r_error;
  assign output_load = ~beat_valid | beat_ready;

  // Bursts return in order, so the pass ends with the last beat of the only
  // burst still in flight once every burst has been requested.
  assign final_beat = requests_done & (outstanding == 4'd1) & r_last;

  // Pairs past the count in the final beat are absent. The first pair of a
  // beat is always present and has no bit here.
  always_comb begin
    case (tail_pairs)
      2'd1:    final_present = 3'b000;
      2'd2:    final_present = 3'b001;
      2'd3:    final_present = 3'b011;
      default: final_present = 3'b111;
    endcase
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      request_bursts <= '0;
    end else if (accept) begin
      request_bursts <= 20'((25'(count) + 25'd31) >> 5);
    end else if (issue) begin
      request_bursts <= request_bursts - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tail_beats <= 3'((6'(count[4:0]) + 6'd3) >> 2);
      tail_pairs <= count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_slot_free) begin
      ar_valid <= issue;
    end
  end

  // The page steps once its request is taken
  always_ff @(posedge clk) begin
    if (accept) begin
      ar_page <= base;
    end else if (ar_valid && ar_ready) begin
      ar_page <= ar_page + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_beats <= 3'(burst_beats - 4'd1);
    end
  end

  assign ar_addr = {ar_page, 8'h00};
  assign ar_len  = {5'd0, ar_beats};

  // Bursts in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(r_fire & r_last);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else begin
      read_error <= discard;
    end
  end

  // Keys of the four pairs
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      r_keys[56*pair +: 56] = r_data[64*pair +: 56];
    end
  end

  // ==========================================================================
  // Skid buffer and beat output
  // ==========================================================================

  // r_ready is the empty skid entry, so a beat taken while the output stalls
  // always has a place, and the channel runs at full rate while it does not.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      beat_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load && !skid_valid) begin
      skid_keys <= r_keys;
      skid_last <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && skid_valid) begin
      beat_keys     <= skid_keys;
      beat_last     <= skid_last;
      later_present <= skid_last ? final_present : 3'b111;
    end else if (output_load) begin
      beat_keys     <= r_keys;
      beat_last     <= final_beat;
      later_present <= final_beat ? final_present : 3'b111;
    end
  end

  assign beat_present = {later_present, 1'b1};

  // Key byte 7 is driven 0
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      beat_pairs[64*pair +: 64] = {8'h00, beat_keys[56*pair +: 56]};
    end
  end

  // Busy until every beat has been received and handed on
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (requests_done && outstanding == '0 && !skid_valid && !beat_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
