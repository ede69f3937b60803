// ============================================================================
// nene_dau4_1g.sv : four-lane distinct-count aggregation tile, 1 GHz speed grade
// ============================================================================

module nene_dau4_1g (
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // Pair stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // AXI4 master
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Pass-through
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Status
  output logic         status_busy,
  output logic         status_done,
  output logic         status_error,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  nene_dau #(
    .LANES (4)
  ) u_dau (.*);

endmodule
