// ============================================================================
// xpm_rotation.sv  Jones matrix rotation of one symbol
// ============================================================================

module xpm_rotation
  import xpm_pkg::*;
#(
  parameter int SHIFT        = 10,
  parameter int OUTPUT_WIDTH = SAMPLE_WIDTH,
  parameter bit SUM_STAGE    = 1'b1,
  parameter int PAIRS        = 1
) (
  input  logic                                 clk,
  input  logic [4*SAMPLE_WIDTH-1:0]            symbol,
  input  logic [PAIRS*OUTPUT_MATRIX_WIDTH-1:0] matrix,
  output logic [4*OUTPUT_WIDTH-1:0]            rotated
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEFF_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - SHIFT;
  localparam int ROW_Y         = (PAIRS - 1) * OUTPUT_MATRIX_WIDTH;

  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  localparam sum_t HALF = sum_t'(1) << (SHIFT - 1);

  function automatic logic [OUTPUT_WIDTH-1:0] saturate(input sum_t sum);
    logic signed [ROUNDED_WIDTH-1:0] rounded;
    logic        [ROUNDED_WIDTH-OUTPUT_WIDTH:0] upper;

    rounded = ROUNDED_WIDTH'(sum >>> SHIFT);
    upper   = rounded[ROUNDED_WIDTH-1:OUTPUT_WIDTH-1];
    if (upper == '0 || upper == '1) begin
      return rounded[OUTPUT_WIDTH-1:0];
    end else begin
      return {upper[ROUNDED_WIDTH-OUTPUT_WIDTH], {(OUTPUT_WIDTH-1){~upper[ROUNDED_WIDTH-OUTPUT_WIDTH]}}};
    end
  endfunction

  // Operands
  //
  // The X row takes the first pair and the Y row the last, so a single pair
  // (a, b) serves both rows and two pairs give (p, q) and (u, v).
  logic signed [SAMPLE_WIDTH-1:0] xr;
  logic signed [SAMPLE_WIDTH-1:0] xi;
  logic signed [SAMPLE_WIDTH-1:0] yr;
  logic signed [SAMPLE_WIDTH-1:0] yi;
  logic signed [COEFF_WIDTH-1:0]  ar;
  logic signed [COEFF_WIDTH-1:0]  ai;
  logic signed [COEFF_WIDTH-1:0]  br;
  logic signed [COEFF_WIDTH-1:0]  bi;
  logic signed [COEFF_WIDTH-1:0]  ur;
  logic signed [COEFF_WIDTH-1:0]  ui;
  logic signed [COEFF_WIDTH-1:0]  vr;
  logic signed [COEFF_WIDTH-1:0]  vi;

  assign xr = symbol[0*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign xi = symbol[1*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign yr = symbol[2*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign yi = symbol[3*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign ar = matrix[0*COEFF_WIDTH +: COEFF_WIDTH];
  assign ai = matrix[1*COEFF_WIDTH +: COEFF_WIDTH];
  assign br = matrix[2*COEFF_WIDTH +: COEFF_WIDTH];
  assign bi = matrix[3*COEFF_WIDTH +: COEFF_WIDTH];
  assign ur = matrix[ROW_Y + 0*COEFF_WIDTH +: COEFF_WIDTH];
  assign ui = matrix[ROW_Y + 1*COEFF_WIDTH +: COEFF_WIDTH];
  assign vr = matrix[ROW_Y + 2*COEFF_WIDTH +: COEFF_WIDTH];
  assign vi = matrix[ROW_Y + 3*COEFF_WIDTH +: COEFF_WIDTH];

  // Products
  logic signed [PRODUCT_WIDTH-1:0] ar_xr;
  logic signed [PRODUCT_WIDTH-1:0] ai_xi;
  logic signed [PRODUCT_WIDTH-1:0] br_yr;
  logic signed [PRODUCT_WIDTH-1:0] bi_yi;
  logic signed [PRODUCT_WIDTH-1:0] ar_xi;
  logic signed [PRODUCT_WIDTH-1:0] ai_xr;
  logic signed [PRODUCT_WIDTH-1:0] br_yi;
  logic signed [PRODUCT_WIDTH-1:0] bi_yr;
  logic signed [PRODUCT_WIDTH-1:0] vr_xr;
  logic signed [PRODUCT_WIDTH-1:0] vi_xi;
  logic signed [PRODUCT_WIDTH-1:0] ur_yr;
  logic signed [PRODUCT_WIDTH-1:0] ui_yi;
  logic signed [PRODUCT_WIDTH-1:0] vi_xr;
  logic signed [PRODUCT_WIDTH-1:0] vr_xi;
  logic signed [PRODUCT_WIDTH-1:0] ur_yi;
  logic signed [PRODUCT_WIDTH-1:0] ui_yr;

  always_ff @(posedge clk) begin
    ar_xr <= ar * xr;
    ai_xi <= ai * xi;
    br_yr <= br * yr;
    bi_yi <= bi * yi;
    ar_xi <= ar * xi;
    ai_xr <= ai * xr;
    br_yi <= br * yi;
    bi_yr <= bi * yr;
    vr_xr <= vr * xr;
    vi_xi <= vi * xi;
    ur_yr <= ur * yr;
    ui_yi <= ui * yi;
    vi_xr <= vi * xr;
    vr_xi <= vr * xi;
    ur_yi <= ur * yi;
    ui_yr <= ui * yr;
  end

  // Sums with the rounding constant
  sum_t x_re_sum;
  sum_t x_im_sum;
  sum_t y_re_sum;
  sum_t y_im_sum;

  assign x_re_sum =  sum_t'(ar_xr) - sum_t'(ai_xi) + sum_t'(br_yr) - sum_t'(bi_yi) + HALF;
  assign x_im_sum =  sum_t'(ar_xi) + sum_t'(ai_xr) + sum_t'(br_yi) + sum_t'(bi_yr) + HALF;
  assign y_re_sum = -sum_t'(vr_xr) - sum_t'(vi_xi) + sum_t'(ur_yr) + sum_t'(ui_yi) + HALF;
  assign y_im_sum =  sum_t'(vi_xr) - sum_t'(vr_xi) + sum_t'(ur_yi) - sum_t'(ui_yr) + HALF;

  // Rounded and saturated result
  generate
    if (SUM_STAGE) begin : g_sum_stage
      sum_t x_re_sum_q;
      sum_t x_im_sum_q;
      sum_t y_re_sum_q;
      sum_t y_im_sum_q;

      always_ff @(posedge clk) begin
        x_re_sum_q <= x_re_sum;
        x_im_sum_q <= x_im_sum;
        y_re_sum_q <= y_re_sum;
        y_im_sum_q <= y_im_sum;
      end

      always_ff @(posedge clk) begin
        rotated <= {saturate(y_im_sum_q), saturate(y_re_sum_q), saturate(x_im_sum_q), saturate(x_re_sum_q)};
      end
    end else begin : g_direct
      always_ff @(posedge clk) begin
        rotated <= {saturate(y_im_sum), saturate(y_re_sum), saturate(x_im_sum), saturate(x_re_sum)};
      end
    end
  endgenerate

endmodule
