// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  realtime     read_time;
  logic [6:0]  read_row;
  realtime     write_time;
  logic [6:0]  write_row;
  logic        read_seen;
  logic        write_seen;

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row  = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_row == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

  // Write port; a read of the same row at the same edge returns X
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_row  = waddr_in;
      write_seen = 1'b1;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen && read_time == $realtime && read_row == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

endmodule
