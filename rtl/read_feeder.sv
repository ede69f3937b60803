// ============================================================================
// read_feeder.sv : pass read bursts and pair beat buffer
// ============================================================================

module read_feeder #(
  parameter int BUFFER_BEATS = 16
) (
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

  localparam int POINTER_BITS = $clog2(BUFFER_BEATS);
  localparam int CREDIT_BITS  = $clog2(BUFFER_BEATS + 1);
  localparam int ENTRY_BITS   = 4 * 56 + 5;
  localparam int MAX_BURSTS   = 8;

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic [22:0]            request_beats;
  logic [22:0]            receive_beats;
  logic [1:0]             tail_pairs;
  logic [31:0]            next_page;
  logic [3:0]             outstanding;
  logic [CREDIT_BITS-1:0] credits;

  logic                   ar_slot_free;
  logic                   request_whole;
  logic [3:0]             burst_beats;
  logic                   issue;
  logic                   r_fire;
  logic                   discard;
  logic                   push;
  logic                   pop;
  logic                   final_beat;
  logic [3:0]             final_present;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  fill;
  logic [ENTRY_BITS-1:0]   buffer [BUFFER_BEATS];
  logic [ENTRY_BITS-1:0]   push_entry;
  logic [ENTRY_BITS-1:0]   head_entry;

  // Next burst
  assign ar_slot_free  = ~ar_valid | ar_ready;
  assign request_whole = |request_beats[22:3];
  assign burst_beats   = request_whole ? 4'd8 : {1'b0, request_beats[2:0]};

  // A burst is requested only when the buffer has room for all its beats, so
  // every R beat can be taken at once and the read channel never stalls.
  assign issue = ar_slot_free
               & (request_beats != '0)
               & (credits >= CREDIT_BITS'(burst_beats))
               & (outstanding != 4'(MAX_BURSTS));

  // R channel
  assign r_ready = ~rst & (fill != CREDIT_BITS'(BUFFER_BEATS));
  assign r_fire  = r_valid & r_ready;
  assign discard = r_fire & r_error;
  assign push    = r_fire & ~r_error;
  assign pop     = (fill != '0) & (~beat_valid | beat_ready);

  // Pairs past the count in the final beat are absent
  assign final_beat = receive_beats == 23'd1;

  always_comb begin
    case (tail_pairs)
      2'd1:    final_present = 4'b0001;
      2'd2:    final_present = 4'b0011;
      2'd3:    final_present = 4'b0111;
      default: final_present = 4'b1111;
    endcase
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      request_beats <= '0;
    end else if (start && !busy) begin
      request_beats <= 23'((25'(count) + 25'd3) >> 2);
    end else if (issue) begin
      request_beats <= request_beats - 23'(burst_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_slot_free) begin
      ar_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      next_page <= base;
    end else if (issue) begin
      next_page <= next_page + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_addr <= {next_page, 8'h00};
      ar_len  <= {4'h0, burst_beats - 4'd1};
    end
  end

  // Bursts in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(r_fire & r_last);
    end
  end

  // Free buffer beats not yet promised to a burst
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(BUFFER_BEATS);
    end else begin
      credits <= credits
               - (issue ? CREDIT_BITS'(burst_beats) : '0)
               + CREDIT_BITS'(pop)
               + CREDIT_BITS'(discard);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_beats <= '0;
    end else if (start && !busy) begin
      receive_beats <= 23'((25'(count) + 25'd3) >> 2);
    end else if (r_fire && receive_beats != '0) begin
      receive_beats <= receive_beats - 23'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      tail_pairs <= count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else begin
      read_error <= discard;
    end
  end

  // Buffer entry: last flag, present bits and the four 56-bit keys
  always_comb begin
    push_entry[ENTRY_BITS-1]          = final_beat;
    push_entry[ENTRY_BITS-2 -: 4]     = final_beat ? final_present : 4'b1111;
    for (int pair = 0; pair < 4; pair++) begin
      push_entry[56*pair +: 56] = r_data[64*pair +: 56];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      fill          <= fill + CREDIT_BITS'(push) - CREDIT_BITS'(pop);
    end
  end

  // ==========================================================================
  // Beat output
  // ==========================================================================

  assign head_entry = buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || beat_ready) begin
      beat_valid <= fill != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_last    <= head_entry[ENTRY_BITS-1];
      beat_present <= head_entry[ENTRY_BITS-2 -: 4];
      for (int pair = 0; pair < 4; pair++) begin
        beat_pairs[64*pair +: 64] <= {8'h00, head_entry[56*pair +: 56]};
      end
    end
  end

  // Busy until every beat has been received and handed on
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (receive_beats == '0 && fill == '0 && !beat_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
