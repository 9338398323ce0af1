// ============================================================================
// xpm_coefficient_register.sv  Matrix coefficient copy at one rotation
// ============================================================================

module xpm_coefficient_register
  import xpm_pkg::*;
#(
  parameter int PAIRS = 1
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 load,
  input  logic [PAIRS*OUTPUT_MATRIX_WIDTH-1:0] matrix_in,
  output logic [PAIRS*OUTPUT_MATRIX_WIDTH-1:0] matrix_out
);

  // Each pair (a, b), (p, q) or (u, v) resets to (1, 0)
  localparam logic [PAIRS*OUTPUT_MATRIX_WIDTH-1:0] IDENTITY = {PAIRS{OUTPUT_MATRIX_WIDTH'(COEFF_ONE)}};

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_out <= IDENTITY;
    end else if (load) begin
      matrix_out <= matrix_in;
    end
  end

endmodule
