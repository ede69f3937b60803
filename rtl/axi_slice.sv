// ============================================================================
// axi_slice.sv : full-rate register slice with skid buffer
// ============================================================================

module axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;

  // Both sides see only flops: in_ready is the empty skid, out_* the main register.
  assign in_ready  = ~skid_valid;
  assign main_load = out_ready | ~out_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_load && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
