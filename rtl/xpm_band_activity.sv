// ============================================================================
// xpm_band_activity.sv  Activity counter and root clock gate of the band
// ============================================================================

module xpm_band_activity (
  input  logic dsp_clk,
  input  logic scan_enable,
  input  logic datapath_reset,
  input  logic band_reset,
  input  logic symbol_valid,
  input  logic sideband_clear,
  input  logic config_updated,
  output logic gated_clk
);

  localparam int DRAIN_CYCLES = 64;

  logic       activity;
  logic [6:0] drain_count;
  logic       gate_enable;

  // A clear is broadcast within the drain time, so the counter covers it
  assign activity = datapath_reset || band_reset || symbol_valid || sideband_clear || config_updated;

  always_ff @(posedge dsp_clk) begin
    if (activity) begin
      drain_count <= 7'(DRAIN_CYCLES);
    end else if (drain_count != 7'd0) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  assign gate_enable = activity || drain_count != 7'd0;

  xpm_clock_gate u_clock_gate (
    .clk         (dsp_clk),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

endmodule
