// ============================================================================
// register_master.sv : four-phase register port master and monitor
// ============================================================================

`timescale 1ns/1ps

module register_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // ==========================================================================
  // State visible to the test
  // ==========================================================================

  int  cycle;
  int  phase;
  int  request_cycle;
  bit  hold_after_ack;
  bit  start_at_once;
  int  timeout_cycles;
  int  transfers;
  int  errors;

  bit          request_pending;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit          response_completed;

  logic ack_before;
  logic req_before;
  logic [31:0] rdata_before;
  int  quiet_cycles;
  int  low_cycles;

  initial begin
    cycle          = 0;
    phase          = 0;
    request_cycle  = 0;
    hold_after_ack = 1'b0;
    start_at_once  = 1'b0;
    timeout_cycles = 4000;
    transfers      = 0;
    errors         = 0;
    ack_before     = 1'b0;
    req_before     = 1'b0;
    rdata_before   = '0;
    quiet_cycles   = 0;
    low_cycles     = 0;
    request_pending    = 1'b0;
    request_write      = 1'b0;
    request_address    = '0;
    request_data       = '0;
    response_data      = '0;
    response_completed = 1'b0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL register port at clk_reg cycle %0d: %s", cycle, message);
    $error("register port: %s", message);
  endfunction

  // ==========================================================================
  // Transfer
  // ==========================================================================

  // Inputs change on the falling edge, half a cycle away from the sampling
  // edge. A register-port reset abandons the transfer, as the master sits in
  // the same reset domain; completed then stays 0.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;

    // A caller that stands on a falling edge already may start there
    if (start_at_once) begin
      start_at_once = 1'b0;
    end else begin
      @(negedge clk_reg);
    end
    reg_we        = write;
    reg_addr      = address;
    reg_wdata     = write ? data : $urandom;
    reg_req       = 1'b1;
    request_cycle = cycle;
    phase         = 1;

    // Request up, wait for acknowledge
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        @(negedge clk_reg);
        reg_req = 1'b0;
        phase   = 0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        return;
      end
    end

    // Optional hold with the acknowledge high
    phase = 2;
    while (hold_after_ack) begin
      @(posedge clk_reg);
    end

    // Request down, wait for acknowledge down
    @(negedge clk_reg);
    reg_req = 1'b0;
    phase   = 3;
    waited  = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        phase = 0;
        return;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("acknowledge stuck high after %h", address));
        return;
      end
    end
    phase     = 0;
    completed = 1'b1;
    transfers++;
  endtask

  // One process runs every transfer, so callers only post a request
  initial begin
    forever begin
      wait (request_pending);
      transfer(request_write, request_address, request_data, response_data, response_completed);
      request_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================

  always @(posedge clk_reg) begin
    cycle <= cycle + 1;

    if (!rst_reg_n) begin
      quiet_cycles = 3;
      low_cycles++;
      // The front end sees its reset within three edges
      if (low_cycles >= 4 && reg_ack) begin
        fail("reg_ack high in register-port reset");
      end
    end else begin
      low_cycles = 0;
      if (quiet_cycles > 0) begin
        quiet_cycles--;
        if (reg_ack) begin
          fail("reg_ack high in the cycles after a register-port reset");
        end
      end else begin
        if (reg_ack && !ack_before && !reg_req) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && ack_before && reg_req && req_before) begin
          fail("reg_ack fell while the request was high");
        end
        if (reg_ack && ack_before && !reg_we && reg_rdata !== rdata_before) begin
          fail("reg_rdata changed while reg_ack was high");
        end
      end
    end
    ack_before   = reg_ack;
    req_before   = reg_req;
    rdata_before = reg_rdata;
  end

endmodule
