// ============================================================================
// lane_full_bits.sv : bucket-full flags of both lane tables
// ============================================================================

module lane_full_bits (
  input  logic            clk,
  input  logic            clear,
  input  logic            write,
  input  logic            write_table,
  input  logic [7:0]      write_row,
  input  logic            write_full,
  input  logic [1:0][7:0] table0_rows,
  output logic [1:0]      table0_full,
  input  logic [1:0][7:0] table1_rows,
  output logic [1:0]      table1_full
);

  logic [255:0] table0_flags;
  logic [255:0] table1_flags;

  // Lookups
  for (genvar index = 0; index < 2; index++) begin : g_lookup
    assign table0_full[index] = table0_flags[table0_rows[index]];
    assign table1_full[index] = table1_flags[table1_rows[index]];
  end

  // One write a cycle, from the table write of the same cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      table0_flags <= '0;
      table1_flags <= '0;
    end else if (write) begin
      if (write_table) begin
        table1_flags[write_row] <= write_full;
      end else begin
        table0_flags[write_row] <= write_full;
      end
    end
  end

endmodule
