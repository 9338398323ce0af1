// ============================================================================
// xpm_gradient.sv  Per-symbol gradient of the three angles
// ============================================================================

module xpm_gradient
  import xpm_pkg::*;
(
  input  logic                               clk,
  input  logic [4*ESTIMATE_WIDTH-1:0]        estimate,
  input  logic [4*LEVEL_WIDTH-1:0]           level,
  input  logic [7:0]                         scale,
  output logic [3*SYMBOL_GRADIENT_WIDTH-1:0] gradient
);

  // Levels are at most 7 in magnitude, so a sum of four level products
  // fits in 15 bits.
  localparam int LEVEL_SUM_WIDTH = ESTIMATE_WIDTH + 5;

  typedef logic signed [LEVEL_SUM_WIDTH-1:0]       level_sum_t;
  typedef logic signed [SYMBOL_GRADIENT_WIDTH-1:0] gradient_t;

  // Operands
  logic signed [ESTIMATE_WIDTH-1:0] x_re;
  logic signed [ESTIMATE_WIDTH-1:0] x_im;
  logic signed [ESTIMATE_WIDTH-1:0] y_re;
  logic signed [ESTIMATE_WIDTH-1:0] y_im;
  logic signed [LEVEL_WIDTH-1:0]    kx_re;
  logic signed [LEVEL_WIDTH-1:0]    kx_im;
  logic signed [LEVEL_WIDTH-1:0]    ky_re;
  logic signed [LEVEL_WIDTH-1:0]    ky_im;

  assign x_re  = estimate[0*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign x_im  = estimate[1*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_re  = estimate[2*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_im  = estimate[3*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign kx_re = level[0*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign kx_im = level[1*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign ky_re = level[2*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign ky_im = level[3*LEVEL_WIDTH +: LEVEL_WIDTH];

  // Level sums, edge 4
  //
  // With e = y - k S the products of y with itself cancel in each of g1, g2
  // and g3, so g = S (sum of level products). The result is the exact g of
  // the error products, with three full multiplies instead of twelve.
  level_sum_t level_sum_1;
  level_sum_t level_sum_2;
  level_sum_t level_sum_3;
  logic [7:0] scale_delayed;

  always_ff @(posedge clk) begin
    level_sum_1   <= level_sum_t'(kx_im * x_re) - level_sum_t'(kx_re * x_im)
                   - level_sum_t'(ky_im * y_re) + level_sum_t'(ky_re * y_im);
    level_sum_2   <= level_sum_t'(kx_im * y_re) - level_sum_t'(kx_re * y_im)
                   + level_sum_t'(ky_im * x_re) - level_sum_t'(ky_re * x_im);
    level_sum_3   <= level_sum_t'(kx_re * y_re) + level_sum_t'(kx_im * y_im)
                   - level_sum_t'(ky_re * x_re) - level_sum_t'(ky_im * x_im);
    scale_delayed <= scale;
  end

  // Scaled sums, edge 5
  logic signed [8:0] scale_signed;

  assign scale_signed = {1'b0, scale_delayed};

  always_ff @(posedge clk) begin
    gradient[0*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_1);
    gradient[1*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_2);
    gradient[2*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_3);
  end

endmodule
