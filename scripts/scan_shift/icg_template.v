// ============================================================================
// icg_template.v  Latch model of every clock gate, by cell name
// ============================================================================
// cell_models.sh writes one copy for each ICG cell, with ICG_CELL replaced
// by the cell's name.

module ICG_CELL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
