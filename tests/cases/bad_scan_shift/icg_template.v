// ============================================================================
// icg_template.v  Clock gate that never passes the clock
// ============================================================================
// Every flop behind a root gate stops, so the chains through them lose their
// data while their structure still traces.

module ICG_CELL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = 1'b0;

endmodule
