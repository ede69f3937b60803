// ============================================================================
// passthrough_checker.sv : pass-through traffic source and two-cycle checker
// ============================================================================

`timescale 1ns/1ps

module passthrough_checker (
  input  logic         clk,
  output logic [511:0] in_data,
  output logic         in_valid,
  input  logic [511:0] out_data,
  input  logic         out_valid
);

  int           valid_percent;
  int           checked_beats;
  int           errors;
  int           history;
  logic         valid_one;
  logic         valid_two;
  logic [511:0] data_one;
  logic [511:0] data_two;
  bit           held_known;
  logic [511:0] held_data;

  initial begin
    valid_percent = 70;
    checked_beats = 0;
    errors        = 0;
    history       = 0;
    valid_one     = 1'b0;
    valid_two     = 1'b0;
    data_one      = '0;
    data_two      = '0;
    held_known    = 1'b0;
    held_data     = '0;
    in_data       = '0;
    in_valid      = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL pass-through: %s", message);
    $error("pass-through: %s", message);
  endfunction

  // The stations have no reset, so the check runs through every reset.
  // The output holds its last valid beat, because the data flops load only
  // on a valid beat.
  always @(posedge clk) begin
    logic [511:0] next_data;

    if (history >= 2) begin
      if (out_valid !== valid_two) begin
        fail($sformatf("pt_out_valid %b, expected %b", out_valid, valid_two));
      end else if (valid_two) begin
        if (out_data !== data_two) begin
          fail("pt_out_data differs from pt_in_data two cycles earlier");
        end
        checked_beats++;
      end else if (held_known && out_data !== held_data) begin
        fail("pt_out_data changed without pt_out_valid");
      end
      if (valid_two) begin
        held_known = 1'b1;
        held_data  = data_two;
      end
    end else begin
      history++;
    end

    valid_two = valid_one;
    data_two  = data_one;
    valid_one = in_valid;
    data_one  = in_data;

    for (int word = 0; word < 16; word++) begin
      next_data[32*word +: 32] = $urandom;
    end
    in_data  <= next_data;
    in_valid <= int'($urandom_range(99)) < valid_percent;
  end

endmodule
