// ============================================================================
// reg_if.sv : register port handshake and clock crossing
// ============================================================================

module reg_if (
  // Register port domain
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_error,

  // Core domain
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_address,
  output logic [31:0] acc_write_data,
  input  logic        acc_done,
  input  logic [31:0] acc_read_data,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error
);

  // ==========================================================================
  // Front end (clk_reg)
  // ==========================================================================

  logic        request_q;
  logic        forward_q;
  logic        acknowledged_q;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_write_data;
  logic        ack_sync;
  logic        forward_start;
  logic        forward_end;
  logic [31:0] core_read_data;

  // A request is forwarded only when the core has dropped its last acknowledge,
  // so a stale acknowledge left by a port reset is never taken for a new one.
  assign forward_start = request_q & ~acknowledged_q & ~forward_q & ~ack_sync;
  assign forward_end   = forward_q & ack_sync;

  // The acknowledged flag ignores the core reset. It holds reg_ack until the
  // request falls, so an acknowledged write is never forwarded a second time.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_q      <= 1'b0;
      forward_q      <= 1'b0;
      acknowledged_q <= 1'b0;
    end else begin
      request_q <= reg_req;
      if (forward_end) begin
        forward_q      <= 1'b0;
        acknowledged_q <= 1'b1;
      end else if (forward_start) begin
        forward_q <= 1'b1;
      end else if (!request_q) begin
        acknowledged_q <= 1'b0;
      end
    end
  end

  // Access held for the core; the protocol keeps the port stable while reg_req is high
  always_ff @(posedge clk_reg) begin
    if (forward_start) begin
      hold_write      <= reg_we;
      hold_address    <= reg_addr;
      hold_write_data <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_rdata <= '0;
    end else if (forward_end) begin
      reg_rdata <= core_read_data;
    end
  end

  assign reg_ack = acknowledged_q;

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic request_sync;
  logic port_running;
  logic core_active_q;
  logic core_ack_q;
  logic core_start;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (forward_q),
    .data_out (request_sync)
  );

  // The reset pin itself is watched, because at power-up the front end holds a
  // random request until its own synchronized reset arrives, and the core may
  // already have left reset by then.
  sync_bit u_port_reset_sync (
    .clk      (clk),
    .data_in  (rst_reg_n),
    .data_out (port_running)
  );

  assign core_start = request_sync & port_running & ~core_ack_q & ~core_active_q & ~rst;

  // A core reset keeps an acknowledge that the front end may already have seen
  // until the request falls. Dropping it early would let the core run the same
  // request again after the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_active_q <= 1'b0;
      acc_valid     <= 1'b0;
      core_ack_q    <= core_ack_q & request_sync;
    end else begin
      acc_valid <= core_start;
      if (core_start) begin
        core_active_q <= 1'b1;
      end else if (acc_done) begin
        core_active_q <= 1'b0;
      end
      if (acc_done && core_active_q) begin
        core_ack_q <= 1'b1;
      end else if (!request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // Held values are sampled once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (core_start) begin
      acc_write      <= hold_write;
      acc_address    <= hold_address;
      acc_write_data <= hold_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done && core_active_q) begin
      core_read_data <= acc_read_data;
    end
  end

  // ==========================================================================
  // Acknowledge and status back to clk_reg
  // ==========================================================================

  logic busy_sync;
  logic done_sync;
  logic error_sync;

  sync_bit u_ack_sync (
    .clk      (clk_reg),
    .data_in  (core_ack_q),
    .data_out (ack_sync)
  );

  sync_bit u_busy_sync (
    .clk      (clk_reg),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  sync_bit u_done_sync (
    .clk      (clk_reg),
    .data_in  (core_done),
    .data_out (done_sync)
  );

  sync_bit u_error_sync (
    .clk      (clk_reg),
    .data_in  (core_error),
    .data_out (error_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      status_busy  <= 1'b0;
      status_done  <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_busy  <= busy_sync;
      status_done  <= done_sync;
      status_error <= error_sync;
    end
  end

endmodule
