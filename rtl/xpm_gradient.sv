// ============================================================================
// xpm_gradient.sv  Per-symbol gradient of the four angles
// ============================================================================

module xpm_gradient
  import xpm_pkg::*;
(
  input  logic                                    clk,
  input  logic [4*ESTIMATE_WIDTH-1:0]             estimate,
  input  logic [4*ESTIMATE_WIDTH-1:0]             estimate_delayed,
  input  logic [4*LEVEL_WIDTH-1:0]                level,
  input  logic [7:0]                              scale,
  output logic [ANGLES*SYMBOL_GRADIENT_WIDTH-1:0] gradient
);

  // Levels are at most 7 in magnitude, so a sum of four level products
  // fits in 15 bits.
  localparam int LEVEL_SUM_WIDTH = ESTIMATE_WIDTH + 5;
  localparam int PRODUCT_WIDTH   = 2 * ESTIMATE_WIDTH;
  localparam int PHASE_SUM_WIDTH = PHASE_PRODUCT_WIDTH + 1;

  typedef logic signed [LEVEL_SUM_WIDTH-1:0]       level_sum_t;
  typedef logic signed [SYMBOL_GRADIENT_WIDTH-1:0] gradient_t;
  typedef logic signed [PRODUCT_WIDTH-1:0]         product_t;
  typedef logic signed [PHASE_FACTOR_WIDTH-1:0]    factor_t;
  typedef logic signed [PHASE_PRODUCT_WIDTH-1:0]   phase_product_t;
  typedef logic signed [PHASE_SUM_WIDTH-1:0]       phase_sum_t;

  // Fourth-power operands, one edge ahead of the slicer's output
  logic signed [ESTIMATE_WIDTH-1:0] r_x;
  logic signed [ESTIMATE_WIDTH-1:0] i_x;
  logic signed [ESTIMATE_WIDTH-1:0] r_y;
  logic signed [ESTIMATE_WIDTH-1:0] i_y;

  assign r_x = estimate[0*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign i_x = estimate[1*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign r_y = estimate[2*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign i_y = estimate[3*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];

  // Level operands
  logic signed [ESTIMATE_WIDTH-1:0] x_re;
  logic signed [ESTIMATE_WIDTH-1:0] x_im;
  logic signed [ESTIMATE_WIDTH-1:0] y_re;
  logic signed [ESTIMATE_WIDTH-1:0] y_im;
  logic signed [LEVEL_WIDTH-1:0]    kx_re;
  logic signed [LEVEL_WIDTH-1:0]    kx_im;
  logic signed [LEVEL_WIDTH-1:0]    ky_re;
  logic signed [LEVEL_WIDTH-1:0]    ky_im;

  assign x_re  = estimate_delayed[0*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign x_im  = estimate_delayed[1*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_re  = estimate_delayed[2*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_im  = estimate_delayed[3*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign kx_re = level[0*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign kx_im = level[1*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign ky_re = level[2*LEVEL_WIDTH +: LEVEL_WIDTH];
  assign ky_im = level[3*LEVEL_WIDTH +: LEVEL_WIDTH];

  // Fourth-power factors, edge 3
  //
  // n is computed as r r - i i, which equals (r + i)(r - i), so that both
  // squares reduce in one adder tree with no adder ahead of it.
  factor_t m_x;
  factor_t n_x;
  factor_t m_y;
  factor_t n_y;

  always_ff @(posedge clk) begin
    m_x <= factor_t'(product_t'(r_x * i_x) >>> 5);
    n_x <= factor_t'(product_t'(r_x * r_x - i_x * i_x) >>> 5);
    m_y <= factor_t'(product_t'(r_y * i_y) >>> 5);
    n_y <= factor_t'(product_t'(r_y * r_y - i_y * i_y) >>> 5);
  end

  // Level sums and fourth-power products, edge 4
  //
  // With e = y - k S the products of y with itself cancel in each of g1, g2
  // and g3, so g = S (sum of level products). The result is the exact g of
  // the error products, with three full multiplies instead of twelve.
  level_sum_t     level_sum_1;
  level_sum_t     level_sum_2;
  level_sum_t     level_sum_3;
  logic [7:0]     scale_delayed;
  phase_product_t h_x;
  phase_product_t h_y;

  always_ff @(posedge clk) begin
    level_sum_1   <= level_sum_t'(kx_im * x_re) - level_sum_t'(kx_re * x_im)
                   - level_sum_t'(ky_im * y_re) + level_sum_t'(ky_re * y_im);
    level_sum_2   <= level_sum_t'(kx_im * y_re) - level_sum_t'(kx_re * y_im)
                   + level_sum_t'(ky_im * x_re) - level_sum_t'(ky_re * x_im);
    level_sum_3   <= level_sum_t'(kx_re * y_re) + level_sum_t'(kx_im * y_im)
                   - level_sum_t'(ky_re * x_re) - level_sum_t'(ky_im * x_im);
    scale_delayed <= scale;
    h_x           <= phase_product_t'(m_x * n_x);
    h_y           <= phase_product_t'(m_y * n_y);
  end

  // Scaled sums and g0, edge 5
  //
  // g1 also takes the fourth-power difference of the two polarizations,
  // which keeps the phase between them out of a false lock of the decisions.
  logic signed [8:0] scale_signed;
  phase_sum_t        phase_sum;
  phase_sum_t        phase_difference;

  assign scale_signed     = {1'b0, scale_delayed};
  assign phase_sum        = h_x + h_y;
  assign phase_difference = h_x - h_y;

  always_ff @(posedge clk) begin
    gradient[0*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_1)
                                                                + gradient_t'(phase_difference >>> 8);
    gradient[1*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_2);
    gradient[2*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(scale_signed * level_sum_3);
    gradient[3*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <= gradient_t'(phase_sum >>> 8);
  end

endmodule
