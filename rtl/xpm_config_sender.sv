// ============================================================================
// xpm_config_sender.sv  Configuration handshake, hclk side
// ============================================================================

module xpm_config_sender
  import xpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           crossing_reset,

  input  logic                           config_write,
  input  logic [CONFIG_BUNDLE_WIDTH-1:0] config_bundle,
  output logic                           busy,

  output logic                           request,
  output logic [CONFIG_BUNDLE_WIDTH-1:0] shadow,
  input  logic                           acknowledge
);

  logic acknowledge_sync;
  logic pending;
  logic handshake;
  logic start;

  xpm_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  // A configuration write is held while a transfer is pending or in flight,
  // so that it completes only once the bundle before it has been applied.
  // While the crossing is in reset, writes complete and are carried by the
  // resend that the reset marks.
  assign handshake = request || acknowledge_sync;
  assign busy      = (pending && !crossing_reset) || handshake;
  assign start     = pending && !handshake && !crossing_reset;

  // Every reset marks a resend of the whole bundle
  always_ff @(posedge clk) begin
    if (crossing_reset || config_write) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Shadow changes only between transfers
  always_ff @(posedge clk) begin
    if (start) begin
      shadow <= config_bundle;
    end
  end

endmodule
