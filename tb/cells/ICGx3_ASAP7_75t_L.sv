// ============================================================================
// ICGx3_ASAP7_75t_L.sv : simulation model of the kit's clock gate
// ============================================================================

// The kit's Liberty describes this cell by a state table, which the cell
// models made from it leave out.
module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
