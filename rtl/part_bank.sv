// ============================================================================
// part_bank.sv : partition buffer bank with gated clocks
// ============================================================================

module part_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock gates
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Buffer macro
  sram_128x64 u_sram (
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
