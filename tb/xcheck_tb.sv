// ============================================================================
// xcheck_tb.sv : no unknown control output after minimum resets
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES     = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int RUN_CYCLES            = 2000;

  // Clocks, asynchronous to each other
  logic clk     = 1'b0;
  logic clk_reg = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5 clk_reg = ~clk_reg;
  end

  // Inputs
  logic         rst_n;
  logic         rst_reg_n;
  logic [511:0] pt_in_data    = '0;
  logic         pt_in_valid   = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;

  // Control outputs
  logic        s_axis_tready;
  logic        m_axi_awvalid;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_bready;
  logic        m_axi_arvalid;
  logic        m_axi_rready;
  logic        pt_out_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        status_busy;
  logic        status_done;
  logic        status_error;

`ifdef NENE_DAU4
  nene_dau4 dut (
`else
  nene_dau dut (
`endif
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (),
    .pt_out_valid  (pt_out_valid),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .status_busy   (status_busy),
    .status_done   (status_done),
    .status_error  (status_error),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Pass-through traffic from time zero
  always @(posedge clk) begin
    pt_in_valid <= #0.1 $urandom_range(1, 0);
    for (int word = 0; word < 16; word++) begin
      pt_in_data[32*word +: 32] <= #0.1 $urandom;
    end
  end

  // Checks, armed once both resets have acted
  logic checking = 1'b0;
  int   errors   = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready,
                      m_axi_arvalid, m_axi_rready, pt_out_valid})) begin
        errors++;
        $error("unknown core control output: tready %b awvalid %b wlast %b wvalid %b bready %b arvalid %b rready %b pt_out_valid %b",
               s_axis_tready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready,
               m_axi_arvalid, m_axi_rready, pt_out_valid);
      end
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      if ($isunknown({reg_ack, status_busy, status_done, status_error})) begin
        errors++;
        $error("unknown register-port output: reg_ack %b busy %b done %b error %b",
               reg_ack, status_busy, status_done, status_error);
      end
    end
  end

  // Resets at their minimum lengths from time zero. With +core_last the
  // core reset pin is unknown until the core reset starts 30 clk cycles in,
  // so that it ends after the register-port reset.
  initial begin
    rst_reg_n = 1'b0;
    rst_n     = $test$plusargs("core_last") ? 1'bx : 1'b0;
    fork
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        if ($test$plusargs("core_last")) begin
          repeat (30) @(negedge clk);
          rst_n = 1'b0;
        end
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // one register read through the four-phase handshake
    repeat (20) @(negedge clk_reg);
    reg_addr = 16'h0000;
    reg_req  = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    if (reg_rdata !== 32'h4E45_4E45) begin
      errors++;
      $error("ID read returned %h", reg_rdata);
    end
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    repeat (RUN_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("watchdog: the register read did not finish");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
