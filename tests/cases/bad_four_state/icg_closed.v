// ============================================================================
// icg_closed.v  Clock gate that never opens, for the four-state check
// ============================================================================
// Every gated flop keeps its unknown power-up value, as when no enable source
// is active during reset.

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = 1'b0;

endmodule
