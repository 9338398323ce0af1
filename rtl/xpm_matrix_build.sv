// ============================================================================
// xpm_matrix_build.sv  Jones matrix from sines and cosines, broadcast
// ============================================================================

module xpm_matrix_build
  import xpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [3*COEFF_WIDTH-1:0] cosine,
  input  logic [3*COEFF_WIDTH-1:0] sine,
  input  logic                     valid,

  output logic [MATRIX_WIDTH-1:0]  matrix_data,
  output logic                     matrix_valid
);

  // Sines, cosines and alpha, beta lie within +-1024, so every product fits
  // in 22 bits and every sum of two in 23 bits.
  localparam int PRODUCT_WIDTH = 22;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;

  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(512);

  logic signed [COEFF_WIDTH-1:0] cosine1;
  logic signed [COEFF_WIDTH-1:0] sine1;
  logic signed [COEFF_WIDTH-1:0] cosine2;
  logic signed [COEFF_WIDTH-1:0] sine2;
  logic signed [COEFF_WIDTH-1:0] cosine3;
  logic signed [COEFF_WIDTH-1:0] sine3;

  assign {cosine3, cosine2, cosine1} = cosine;
  assign {sine3, sine2, sine1}       = sine;

  // ==========================================================================
  // Alpha and beta from angles 2 and 3, edge 16
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] cosine2_cosine3;
  logic signed [PRODUCT_WIDTH-1:0] sine2_sine3;
  logic signed [PRODUCT_WIDTH-1:0] cosine2_sine3;
  logic signed [PRODUCT_WIDTH-1:0] sine2_cosine3;
  logic signed [COEFF_WIDTH-1:0]   alpha_real;
  logic signed [COEFF_WIDTH-1:0]   alpha_imaginary;
  logic signed [COEFF_WIDTH-1:0]   beta_real;
  logic signed [COEFF_WIDTH-1:0]   beta_imaginary;
  logic signed [COEFF_WIDTH-1:0]   cosine1_late;
  logic signed [COEFF_WIDTH-1:0]   sine1_late;
  logic                            alpha_valid;

  assign cosine2_cosine3 = PRODUCT_WIDTH'(cosine2) * PRODUCT_WIDTH'(cosine3);
  assign sine2_sine3     = PRODUCT_WIDTH'(sine2) * PRODUCT_WIDTH'(sine3);
  assign cosine2_sine3   = PRODUCT_WIDTH'(cosine2) * PRODUCT_WIDTH'(sine3);
  assign sine2_cosine3   = PRODUCT_WIDTH'(sine2) * PRODUCT_WIDTH'(cosine3);

  // Negated before rounding, as rnd10 rounds half up
  always_ff @(posedge clk) begin
    alpha_real      <= COEFF_WIDTH'((cosine2_cosine3 + HALF) >>> 10);
    alpha_imaginary <= COEFF_WIDTH'((HALF - sine2_sine3) >>> 10);
    beta_real       <= COEFF_WIDTH'((HALF - cosine2_sine3) >>> 10);
    beta_imaginary  <= COEFF_WIDTH'((HALF - sine2_cosine3) >>> 10);
    cosine1_late    <= cosine1;
    sine1_late      <= sine1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_valid <= 1'b0;
    end else begin
      alpha_valid <= valid;
    end
  end

  // ==========================================================================
  // Products with angle 1, edge 17
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] cosine_alpha_real;
  logic signed [PRODUCT_WIDTH-1:0] sine_alpha_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] cosine_alpha_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] sine_alpha_real;
  logic signed [PRODUCT_WIDTH-1:0] cosine_beta_real;
  logic signed [PRODUCT_WIDTH-1:0] sine_beta_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] cosine_beta_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] sine_beta_real;
  logic                            product_valid;

  always_ff @(posedge clk) begin
    cosine_alpha_real      <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(alpha_real);
    sine_alpha_imaginary   <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(alpha_imaginary);
    cosine_alpha_imaginary <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(alpha_imaginary);
    sine_alpha_real        <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(alpha_real);
    cosine_beta_real       <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(beta_real);
    sine_beta_imaginary    <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(beta_imaginary);
    cosine_beta_imaginary  <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(beta_imaginary);
    sine_beta_real         <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(beta_real);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= alpha_valid;
    end
  end

  // ==========================================================================
  // Rounded a and b, edge 18
  // ==========================================================================

  logic signed [SUM_WIDTH-1:0]   a_real_sum;
  logic signed [SUM_WIDTH-1:0]   a_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   b_real_sum;
  logic signed [SUM_WIDTH-1:0]   b_imaginary_sum;
  logic signed [COEFF_WIDTH-1:0] a_real;
  logic signed [COEFF_WIDTH-1:0] a_imaginary;
  logic signed [COEFF_WIDTH-1:0] b_real;
  logic signed [COEFF_WIDTH-1:0] b_imaginary;
  logic                          matrix_ready;

  assign a_real_sum      = SUM_WIDTH'(cosine_alpha_real) + SUM_WIDTH'(sine_alpha_imaginary) + SUM_WIDTH'(HALF);
  assign a_imaginary_sum = SUM_WIDTH'(cosine_alpha_imaginary) - SUM_WIDTH'(sine_alpha_real) + SUM_WIDTH'(HALF);
  assign b_real_sum      = SUM_WIDTH'(cosine_beta_real) + SUM_WIDTH'(sine_beta_imaginary) + SUM_WIDTH'(HALF);
  assign b_imaginary_sum = SUM_WIDTH'(cosine_beta_imaginary) - SUM_WIDTH'(sine_beta_real) + SUM_WIDTH'(HALF);

  always_ff @(posedge clk) begin
    a_real      <= COEFF_WIDTH'(a_real_sum >>> 10);
    a_imaginary <= COEFF_WIDTH'(a_imaginary_sum >>> 10);
    b_real      <= COEFF_WIDTH'(b_real_sum >>> 10);
    b_imaginary <= COEFF_WIDTH'(b_imaginary_sum >>> 10);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_ready <= 1'b0;
    end else begin
      matrix_ready <= product_valid;
    end
  end

  // ==========================================================================
  // Broadcast register, edge 19
  // ==========================================================================

  always_ff @(posedge clk) begin
    matrix_data <= {b_imaginary, b_real, a_imaginary, a_real};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_valid <= 1'b0;
    end else begin
      matrix_valid <= matrix_ready;
    end
  end

endmodule
