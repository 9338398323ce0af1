// ============================================================================
// xpm_reset_control.sv  Reset synchronizers and data path reset
// ============================================================================

module xpm_reset_control (
  input  logic dsp_clk,
  input  logic hclk,
  input  logic dsp_rst_n,
  input  logic hresetn,
  input  logic config_load,

  output logic dsp_crossing_reset,
  output logic dsp_config_reset,
  output logic datapath_reset,
  output logic band_reset,

  output logic hclk_logic_reset,
  output logic hclk_crossing_reset
);

  // ==========================================================================
  // Synchronizers, raw reset as data
  // ==========================================================================

  logic dsp_reset_sync_n;
  logic hreset_dsp_sync_n;
  logic hreset_sync_n;
  logic dsp_reset_hclk_sync_n;

  xpm_sync u_dsp_reset_sync (
    .clk      (dsp_clk),
    .reset    (1'b0),
    .data_in  (dsp_rst_n),
    .data_out (dsp_reset_sync_n)
  );

  xpm_sync u_hreset_dsp_sync (
    .clk      (dsp_clk),
    .reset    (1'b0),
    .data_in  (hresetn),
    .data_out (hreset_dsp_sync_n)
  );

  xpm_sync u_hreset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (hresetn),
    .data_out (hreset_sync_n)
  );

  xpm_sync u_dsp_reset_hclk_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (dsp_rst_n),
    .data_out (dsp_reset_hclk_sync_n)
  );

  // ==========================================================================
  // dsp_clk resets
  // ==========================================================================

  assign dsp_crossing_reset = !dsp_reset_sync_n || !hreset_dsp_sync_n;
  assign dsp_config_reset   = !hreset_dsp_sync_n;

  // Data path held until the bundle sent after the reset is loaded
  logic awaiting_config;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_sync_n) begin
      awaiting_config <= 1'b1;
    end else if (config_load) begin
      awaiting_config <= 1'b0;
    end
  end

  // The partitions register datapath_reset at their pins, and band_reset
  // repeats that stage so that the band and the partitions leave reset at
  // the same edge. Both configuration and reset reach the partition logic
  // two edges after the load, so the first block runs on the new bundle.
  always_ff @(posedge dsp_clk) begin
    datapath_reset <= !dsp_reset_sync_n || awaiting_config;
    band_reset     <= datapath_reset;
  end

  // ==========================================================================
  // hclk resets
  // ==========================================================================

  assign hclk_logic_reset    = !hreset_sync_n;
  assign hclk_crossing_reset = !hreset_sync_n || !dsp_reset_hclk_sync_n;

endmodule
