// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_CYCLES = 4096;

  // Shift clock
  logic shift_clock = 1'b0;

  always #5 shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks are the tester's 100 MHz shift clock, in phase. The netlist's
  // top module is given by SCAN_TOP.
`ifndef SCAN_TOP
  `define SCAN_TOP nene_dau
`endif
  `SCAN_TOP dut (
    .clk           (shift_clock),
    .clk_reg       (shift_clock),
    .rst_n         (1'b1),
    .rst_reg_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .pt_in_data    ('0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (),
    .pt_out_valid  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .status_busy   (),
    .status_done   (),
    .status_error  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and polarities from the netlist
  int unsigned chain_length [CHAINS];
  bit          chain_invert [CHAINS];
  int unsigned longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), chain_invert[chain])) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  end

  // Pattern per chain
  logic [CHAINS-1:0] driven   [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [31:0]       pattern  [CHAINS];

  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Shift and record
  int unsigned cycles;
  int unsigned failures;
  int unsigned first_bad;

  initial begin
    #1;
    cycles = longest + EXTRA_BITS;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles cannot be run", cycles);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 * (chain + 1);
      scan_in[chain] = pattern[chain][0];
    end
    driven[0] = scan_in;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      driven[cycle] = scan_in;
    end

    // Bit k enters at edge k+1 and leaves the chain after exactly its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad = 0;
      for (int cycle = chain_length[chain]; cycle <= cycles; cycle++) begin
        if (observed[cycle][chain] !== (driven[cycle - chain_length[chain]][chain] ^ chain_invert[chain])) begin
          first_bad = cycle;
          break;
        end
      end
      if (first_bad == 0) begin
        $display("chain %2d length %5d %s %5d bits PASS", chain, chain_length[chain],
                 chain_invert[chain] ? "inverted" : "true    ", cycles - chain_length[chain] + 1);
      end else begin
        failures++;
        $display("chain %2d length %5d %s first mismatch at shift %0d FAIL", chain, chain_length[chain],
                 chain_invert[chain] ? "inverted" : "true    ", first_bad);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
