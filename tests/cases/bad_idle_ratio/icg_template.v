// ============================================================================
// icg_template.v  Clock gate that never closes, for the idle ratio
// ============================================================================
// Every gated flop and the SRAM keep their clock in idle, as if no root gate
// had been built.

module ICG_CELL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = CLK;

endmodule
