// ============================================================================
// xpm_snapshot_sender.sv  Angle and count snapshot, dsp_clk side
// ============================================================================

module xpm_snapshot_sender
  import xpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      crossing_reset,

  input  logic [SNAPSHOT_WIDTH-1:0] snapshot,

  output logic                      request,
  output logic [SNAPSHOT_WIDTH-1:0] shadow,
  input  logic                      acknowledge
);

  logic acknowledge_sync;
  logic start;

  xpm_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Four-phase handshake, a new snapshot whenever idle
  // ==========================================================================

  assign start = !request && !acknowledge_sync && !crossing_reset;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shadow <= snapshot;
    end
  end

endmodule
