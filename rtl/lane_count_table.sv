// ============================================================================
// lane_count_table.sv : per-group distinct counts of one lane
// ============================================================================

module lane_count_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  input  logic [7:0]  increment_group,
  input  logic        clear,
  input  logic [6:0]  clear_row,
  input  logic        wb_active,
  input  logic        wb_read,
  input  logic [6:0]  wb_read_row,
  output logic [63:0] wb_read_data,
  input  logic        wb_write,
  input  logic [6:0]  wb_write_row,
  output logic        busy
);

  logic        add_valid;
  logic [6:0]  add_row;
  logic        add_half;
  logic        write_valid;
  logic [6:0]  write_row;
  logic [63:0] write_value;
  logic        written_valid;
  logic [6:0]  written_row;
  logic [63:0] written_value;

  logic [6:0]  increment_row;
  logic        read_blocked;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        memory_write;
  logic [6:0]  memory_write_row;
  logic [63:0] memory_write_data;
  logic [63:0] base_value;
  logic [31:0] low_count;
  logic [31:0] high_count;

  assign increment_row = increment_group[7:1];

  // Read stage
  // A read of the row being written this cycle is not issued, because the macro
  // returns an undefined word for it. The add stage then takes the written value.
  assign read_blocked = write_valid & (write_row == increment_row);
  assign read_enable  = wb_active ? wb_read : increment & ~read_blocked;
  assign read_address = wb_active ? wb_read_row : increment_row;

  // Add stage, newest write first
  always_comb begin
    if (write_valid && write_row == add_row) begin
      base_value = write_value;
    end else if (written_valid && written_row == add_row) begin
      base_value = written_value;
    end else begin
      base_value = read_data;
    end
  end

  assign low_count  = base_value[31:0] + {31'd0, ~add_half};
  assign high_count = base_value[63:32] + {31'd0, add_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid     <= 1'b0;
      write_valid   <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      add_valid     <= increment;
      write_valid   <= add_valid;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_row       <= increment_row;
    add_half      <= increment_group[0];
    write_row     <= add_row;
    write_value   <= {high_count, low_count};
    written_row   <= write_row;
    written_value <= write_value;
  end

  // Write port: clear, write-back zeroing, increment
  assign memory_write      = clear | (wb_active ? wb_write : write_valid);
  assign memory_write_row  = clear ? clear_row : wb_active ? wb_write_row : write_row;
  assign memory_write_data = (clear | wb_active) ? '0 : write_value;

  sram_128x64 u_counts (
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (clk),
    .write_enable  (memory_write),
    .write_address (memory_write_row),
    .write_data    (memory_write_data)
  );

  assign wb_read_data = read_data;
  assign busy         = add_valid | write_valid;

  // No read and write of one row in one cycle, checked after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(read_enable && memory_write && read_address == memory_write_row));
    end
  end

endmodule
