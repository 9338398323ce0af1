// ============================================================================
// xpm_coefficient_register.sv  Jones matrix copy at one rotation
// ============================================================================

module xpm_coefficient_register
  import xpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    load,
  input  logic [MATRIX_WIDTH-1:0] matrix_in,
  output logic [MATRIX_WIDTH-1:0] matrix_out
);

  localparam logic [MATRIX_WIDTH-1:0] IDENTITY = MATRIX_WIDTH'(COEFF_ONE);

  // Kept so that synthesis does not merge the two copies, which stand at
  // opposite ends of the partition next to the rotation each one feeds.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_out <= IDENTITY;
    end else if (load) begin
      matrix_out <= matrix_in;
    end
  end

endmodule
