// ============================================================================
// stream_source.sv : AXI4-Stream pair source with random gaps
// ============================================================================

`timescale 1ns/1ps

module stream_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  // ==========================================================================
  // Beats to send and beats accepted
  // ==========================================================================

  logic [255:0] send_data [$];
  logic [31:0]  send_keep [$];
  logic         send_last [$];
  int           valid_percent;

  logic [255:0] accepted_data [$];
  logic [31:0]  accepted_keep [$];
  int           accepted_beats;
  int           accepted_pairs;
  int           first_accept_cycle;
  int           last_accept_cycle;
  int           cycle;
  int           reset_cycles;
  int           errors;

  initial begin
    valid_percent      = 100;
    accepted_beats     = 0;
    accepted_pairs     = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    cycle              = 0;
    reset_cycles       = 0;
    errors             = 0;
    tdata              = '0;
    tkeep              = '0;
    tlast              = 1'b0;
    tvalid             = 1'b0;
  end

  function automatic void push_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    send_data.push_back(data);
    send_keep.push_back(keep);
    send_last.push_back(last);
  endfunction

  function automatic void clear_records();
    accepted_data.delete();
    accepted_keep.delete();
    accepted_beats     = 0;
    accepted_pairs     = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
  endfunction

  function automatic int present_pairs(input logic [31:0] keep);
    int count;
    count = 0;
    for (int pair = 0; pair < 4; pair++) begin
      if (keep[8*pair +: 8] == 8'hFF) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // The source is reset with the tile and abandons its stream
      reset_cycles++;
      send_data.delete();
      send_keep.delete();
      send_last.delete();
      tvalid <= 1'b0;
      if (reset_cycles >= 4 && tready) begin
        errors++;
        $display("BENCH FAIL stream: tready high while the core is in reset (cycle %0d)", cycle);
        $error("stream: tready in reset");
      end
    end else begin
      reset_cycles = 0;

      if (tvalid && tready) begin
        accepted_data.push_back(tdata);
        accepted_keep.push_back(tkeep);
        accepted_beats++;
        accepted_pairs += present_pairs(tkeep);
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
      end

      if (!tvalid || tready) begin
        if (send_data.size() > 0 && int'($urandom_range(99)) < valid_percent) begin
          tdata  <= send_data.pop_front();
          tkeep  <= send_keep.pop_front();
          tlast  <= send_last.pop_front();
          tvalid <= 1'b1;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
