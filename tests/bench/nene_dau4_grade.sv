// ============================================================================
// nene_dau4_grade.sv : the locked bench's four-lane tile name for a speed grade
// ============================================================================
// The locked testbench instantiates the four-lane tile by the module name
// nene_dau4. A speed grade of that tile is its own cell, with the same ports
// and core under another module name, so its bench takes this adapter in
// place of the nene_dau4 wrapper. It has no logic: every port is passed
// through to the grade's top. The macro GRADE_TOP names that top.

`ifndef GRADE_TOP
  `define GRADE_TOP nene_dau4_1g
`endif

module nene_dau4 (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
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
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         status_busy,
  output logic         status_done,
  output logic         status_error,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  `GRADE_TOP u_grade (.*);

endmodule
