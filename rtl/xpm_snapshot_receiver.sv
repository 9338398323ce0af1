// ============================================================================
// xpm_snapshot_receiver.sv  Angle and count snapshot, hclk side
// ============================================================================

module xpm_snapshot_receiver
  import xpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      crossing_reset,

  input  logic                      request,
  input  logic [SNAPSHOT_WIDTH-1:0] shadow,
  output logic                      acknowledge,

  output logic [SNAPSHOT_WIDTH-1:0] snapshot
);

  logic request_sync;
  logic load;

  xpm_sync u_request_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  assign load = request_sync && !acknowledge && !crossing_reset;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Latest complete snapshot, cleared with either reset
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      snapshot <= '0;
    end else if (load) begin
      snapshot <= shadow;
    end
  end

endmodule
