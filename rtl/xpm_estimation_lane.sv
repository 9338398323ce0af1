// ============================================================================
// xpm_estimation_lane.sv  Estimate, slicer and gradient of one lane
// ============================================================================

module xpm_estimation_lane
  import xpm_pkg::*;
(
  input  logic                                    clk,
  input  logic [4*SAMPLE_WIDTH-1:0]               symbol,
  input  logic [ESTIMATION_MATRIX_WIDTH-1:0]      matrix,
  input  logic [1:0]                              constellation,
  input  logic [7:0]                              slicer_scale,
  output logic [ANGLES*SYMBOL_GRADIENT_WIDTH-1:0] gradient
);

  logic [4*ESTIMATE_WIDTH-1:0] estimate;
  logic [4*ESTIMATE_WIDTH-1:0] estimate_delayed;
  logic [4*LEVEL_WIDTH-1:0]    level;
  logic [7:0]                  scale;

  // Edges 1 and 2
  xpm_rotation #(
    .SHIFT        (8),
    .OUTPUT_WIDTH (ESTIMATE_WIDTH),
    .SUM_STAGE    (1'b0),
    .PAIRS        (2)
  ) u_rotation (
    .clk     (clk),
    .symbol  (symbol),
    .matrix  (matrix),
    .rotated (estimate)
  );

  // Edge 3
  xpm_slicer u_slicer (
    .clk              (clk),
    .constellation    (constellation),
    .slicer_scale     (slicer_scale),
    .estimate         (estimate),
    .estimate_delayed (estimate_delayed),
    .level            (level),
    .scale_delayed    (scale)
  );

  // Edges 3 to 5
  xpm_gradient u_gradient (
    .clk              (clk),
    .estimate         (estimate),
    .estimate_delayed (estimate_delayed),
    .level            (level),
    .scale            (scale),
    .gradient         (gradient)
  );

endmodule
