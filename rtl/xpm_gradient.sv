// ============================================================================
// xpm_gradient.sv  Per-symbol gradient of the three angles
// ============================================================================

module xpm_gradient
  import xpm_pkg::*;
(
  input  logic                               clk,
  input  logic [4*ESTIMATE_WIDTH-1:0]        estimate,
  input  logic [4*ERROR_WIDTH-1:0]           error,
  output logic [3*SYMBOL_GRADIENT_WIDTH-1:0] gradient
);

  localparam int PRODUCT_WIDTH = ESTIMATE_WIDTH + ERROR_WIDTH;

  typedef logic signed [SYMBOL_GRADIENT_WIDTH-1:0] gradient_t;

  // Operands
  logic signed [ESTIMATE_WIDTH-1:0] x_re;
  logic signed [ESTIMATE_WIDTH-1:0] x_im;
  logic signed [ESTIMATE_WIDTH-1:0] y_re;
  logic signed [ESTIMATE_WIDTH-1:0] y_im;
  logic signed [ERROR_WIDTH-1:0]    ex_re;
  logic signed [ERROR_WIDTH-1:0]    ex_im;
  logic signed [ERROR_WIDTH-1:0]    ey_re;
  logic signed [ERROR_WIDTH-1:0]    ey_im;

  assign x_re  = estimate[0*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign x_im  = estimate[1*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_re  = estimate[2*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign y_im  = estimate[3*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
  assign ex_re = error[0*ERROR_WIDTH +: ERROR_WIDTH];
  assign ex_im = error[1*ERROR_WIDTH +: ERROR_WIDTH];
  assign ey_re = error[2*ERROR_WIDTH +: ERROR_WIDTH];
  assign ey_im = error[3*ERROR_WIDTH +: ERROR_WIDTH];

  // Products
  logic signed [PRODUCT_WIDTH-1:0] ex_re_x_im;
  logic signed [PRODUCT_WIDTH-1:0] ex_im_x_re;
  logic signed [PRODUCT_WIDTH-1:0] ey_re_y_im;
  logic signed [PRODUCT_WIDTH-1:0] ey_im_y_re;
  logic signed [PRODUCT_WIDTH-1:0] ex_re_y_im;
  logic signed [PRODUCT_WIDTH-1:0] ex_im_y_re;
  logic signed [PRODUCT_WIDTH-1:0] ey_re_x_im;
  logic signed [PRODUCT_WIDTH-1:0] ey_im_x_re;
  logic signed [PRODUCT_WIDTH-1:0] ey_re_x_re;
  logic signed [PRODUCT_WIDTH-1:0] ey_im_x_im;
  logic signed [PRODUCT_WIDTH-1:0] ex_re_y_re;
  logic signed [PRODUCT_WIDTH-1:0] ex_im_y_im;

  always_ff @(posedge clk) begin
    ex_re_x_im <= ex_re * x_im;
    ex_im_x_re <= ex_im * x_re;
    ey_re_y_im <= ey_re * y_im;
    ey_im_y_re <= ey_im * y_re;
    ex_re_y_im <= ex_re * y_im;
    ex_im_y_re <= ex_im * y_re;
    ey_re_x_im <= ey_re * x_im;
    ey_im_x_re <= ey_im * x_re;
    ey_re_x_re <= ey_re * x_re;
    ey_im_x_im <= ey_im * x_im;
    ex_re_y_re <= ex_re * y_re;
    ex_im_y_im <= ex_im * y_im;
  end

  // Sums
  always_ff @(posedge clk) begin
    gradient[0*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <=
      gradient_t'(ex_re_x_im) - gradient_t'(ex_im_x_re) - gradient_t'(ey_re_y_im) + gradient_t'(ey_im_y_re);
    gradient[1*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <=
      gradient_t'(ex_re_y_im) - gradient_t'(ex_im_y_re) + gradient_t'(ey_re_x_im) - gradient_t'(ey_im_x_re);
    gradient[2*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH] <=
      gradient_t'(ey_re_x_re) + gradient_t'(ey_im_x_im) - gradient_t'(ex_re_y_re) - gradient_t'(ex_im_y_im);
  end

endmodule
