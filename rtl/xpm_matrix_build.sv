// ============================================================================
// xpm_matrix_build.sv  Output and estimation matrices, broadcast
// ============================================================================

module xpm_matrix_build
  import xpm_pkg::*;
#(
  localparam int HALF_ANGLES    = 5,
  localparam int NEGATED_ANGLES = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [HALF_ANGLES*COEFF_WIDTH-1:0]    cosine,
  input  logic [HALF_ANGLES*COEFF_WIDTH-1:0]    sine,
  input  logic [NEGATED_ANGLES*COEFF_WIDTH-1:0] negated_cosine,
  input  logic [NEGATED_ANGLES*COEFF_WIDTH-1:0] negated_sine,
  input  logic                                  valid,

  output logic [MATRIX_WIDTH-1:0]               matrix_data,
  output logic                                  matrix_valid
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
  logic signed [COEFF_WIDTH-1:0] cosine_sum;
  logic signed [COEFF_WIDTH-1:0] sine_sum;
  logic signed [COEFF_WIDTH-1:0] cosine_difference;
  logic signed [COEFF_WIDTH-1:0] sine_difference;
  logic signed [COEFF_WIDTH-1:0] negated_cosine1;
  logic signed [COEFF_WIDTH-1:0] negated_sine1;
  logic signed [COEFF_WIDTH-1:0] negated_cosine_sum;
  logic signed [COEFF_WIDTH-1:0] negated_sine_sum;
  logic signed [COEFF_WIDTH-1:0] negated_cosine_difference;
  logic signed [COEFF_WIDTH-1:0] negated_sine_difference;

  // Half angles theta1, theta1 + theta0, theta1 - theta0, theta2 and theta3
  assign {cosine3, cosine2, cosine_difference, cosine_sum, cosine1} = cosine;
  assign {sine3, sine2, sine_difference, sine_sum, sine1}           = sine;

  assign {negated_cosine_difference, negated_cosine_sum, negated_cosine1} = negated_cosine;
  assign {negated_sine_difference, negated_sine_sum, negated_sine1}       = negated_sine;

  // ==========================================================================
  // Alpha and beta from angles 2 and 3: partial products, edge 16
  // ==========================================================================

  // Each product of angles 2 and 3 is split by the second factor's bits
  // 11:6 (signed) and 5:0 (unsigned): x y = 64 x y[11:6] + x y[5:0]. Both
  // parts are exact and registered, so that no 12 x 12 product and its
  // rounding stand in one cycle. Every part lies within +-2^16.
  localparam int PART_WIDTH = 18;

  logic signed [5:0]            cosine3_high;
  logic signed [6:0]            cosine3_low;
  logic signed [5:0]            sine3_high;
  logic signed [6:0]            sine3_low;
  logic signed [PART_WIDTH-1:0] cosine2_cosine3_high;
  logic signed [PART_WIDTH-1:0] cosine2_cosine3_low;
  logic signed [PART_WIDTH-1:0] sine2_sine3_high;
  logic signed [PART_WIDTH-1:0] sine2_sine3_low;
  logic signed [PART_WIDTH-1:0] cosine2_sine3_high;
  logic signed [PART_WIDTH-1:0] cosine2_sine3_low;
  logic signed [PART_WIDTH-1:0] sine2_cosine3_high;
  logic signed [PART_WIDTH-1:0] sine2_cosine3_low;
  logic                         part_valid;

  assign cosine3_high = cosine3[COEFF_WIDTH-1:6];
  assign cosine3_low  = {1'b0, cosine3[5:0]};
  assign sine3_high   = sine3[COEFF_WIDTH-1:6];
  assign sine3_low    = {1'b0, sine3[5:0]};

  always_ff @(posedge clk) begin
    cosine2_cosine3_high <= PART_WIDTH'(cosine2) * PART_WIDTH'(cosine3_high);
    cosine2_cosine3_low  <= PART_WIDTH'(cosine2) * PART_WIDTH'(cosine3_low);
    sine2_sine3_high     <= PART_WIDTH'(sine2) * PART_WIDTH'(sine3_high);
    sine2_sine3_low      <= PART_WIDTH'(sine2) * PART_WIDTH'(sine3_low);
    cosine2_sine3_high   <= PART_WIDTH'(cosine2) * PART_WIDTH'(sine3_high);
    cosine2_sine3_low    <= PART_WIDTH'(cosine2) * PART_WIDTH'(sine3_low);
    sine2_cosine3_high   <= PART_WIDTH'(sine2) * PART_WIDTH'(cosine3_high);
    sine2_cosine3_low    <= PART_WIDTH'(sine2) * PART_WIDTH'(cosine3_low);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= valid;
    end
  end

  // The half angles of the turns wait two edges for alpha and beta.
  logic signed [COEFF_WIDTH-1:0] cosine1_early;
  logic signed [COEFF_WIDTH-1:0] sine1_early;
  logic signed [COEFF_WIDTH-1:0] negated_cosine1_early;
  logic signed [COEFF_WIDTH-1:0] negated_sine1_early;
  logic signed [COEFF_WIDTH-1:0] cosine_sum_early;
  logic signed [COEFF_WIDTH-1:0] sine_sum_early;
  logic signed [COEFF_WIDTH-1:0] negated_cosine_sum_early;
  logic signed [COEFF_WIDTH-1:0] negated_sine_sum_early;
  logic signed [COEFF_WIDTH-1:0] cosine_difference_early;
  logic signed [COEFF_WIDTH-1:0] sine_difference_early;
  logic signed [COEFF_WIDTH-1:0] negated_cosine_difference_early;
  logic signed [COEFF_WIDTH-1:0] negated_sine_difference_early;

  always_ff @(posedge clk) begin
    cosine1_early                   <= cosine1;
    sine1_early                     <= sine1;
    negated_cosine1_early           <= negated_cosine1;
    negated_sine1_early             <= negated_sine1;
    cosine_sum_early                <= cosine_sum;
    sine_sum_early                  <= sine_sum;
    negated_cosine_sum_early        <= negated_cosine_sum;
    negated_sine_sum_early          <= negated_sine_sum;
    cosine_difference_early         <= cosine_difference;
    sine_difference_early           <= sine_difference;
    negated_cosine_difference_early <= negated_cosine_difference;
    negated_sine_difference_early   <= negated_sine_difference;
  end

  // ==========================================================================
  // Alpha and beta, edge 17
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] cosine2_cosine3;
  logic signed [PRODUCT_WIDTH-1:0] sine2_sine3;
  logic signed [PRODUCT_WIDTH-1:0] cosine2_sine3;
  logic signed [PRODUCT_WIDTH-1:0] sine2_cosine3;
  // alpha and beta are registered once for each pair of turns (a and b,
  // p and q, u and v), so that each copy drives two multipliers rather than
  // six. The copies are equal; synthesis keeps them apart (registers named
  // *_copy_*).
  logic signed [COEFF_WIDTH-1:0]   alpha_real_copy_ab;
  logic signed [COEFF_WIDTH-1:0]   alpha_imaginary_copy_ab;
  logic signed [COEFF_WIDTH-1:0]   beta_real_copy_ab;
  logic signed [COEFF_WIDTH-1:0]   beta_imaginary_copy_ab;
  logic signed [COEFF_WIDTH-1:0]   alpha_real_copy_pq;
  logic signed [COEFF_WIDTH-1:0]   alpha_imaginary_copy_pq;
  logic signed [COEFF_WIDTH-1:0]   beta_real_copy_pq;
  logic signed [COEFF_WIDTH-1:0]   beta_imaginary_copy_pq;
  logic signed [COEFF_WIDTH-1:0]   alpha_real_copy_uv;
  logic signed [COEFF_WIDTH-1:0]   alpha_imaginary_copy_uv;
  logic signed [COEFF_WIDTH-1:0]   beta_real_copy_uv;
  logic signed [COEFF_WIDTH-1:0]   beta_imaginary_copy_uv;
  logic signed [COEFF_WIDTH-1:0]   alpha_real;
  logic signed [COEFF_WIDTH-1:0]   alpha_imaginary;
  logic signed [COEFF_WIDTH-1:0]   beta_real;
  logic signed [COEFF_WIDTH-1:0]   beta_imaginary;
  logic signed [COEFF_WIDTH-1:0]   cosine1_late;
  logic signed [COEFF_WIDTH-1:0]   sine1_late;
  logic signed [COEFF_WIDTH-1:0]   negated_cosine1_late;
  logic signed [COEFF_WIDTH-1:0]   negated_sine1_late;
  logic signed [COEFF_WIDTH-1:0]   cosine_sum_late;
  logic signed [COEFF_WIDTH-1:0]   sine_sum_late;
  logic signed [COEFF_WIDTH-1:0]   negated_cosine_sum_late;
  logic signed [COEFF_WIDTH-1:0]   negated_sine_sum_late;
  logic signed [COEFF_WIDTH-1:0]   cosine_difference_late;
  logic signed [COEFF_WIDTH-1:0]   sine_difference_late;
  logic signed [COEFF_WIDTH-1:0]   negated_cosine_difference_late;
  logic signed [COEFF_WIDTH-1:0]   negated_sine_difference_late;
  logic                            alpha_valid;

  assign cosine2_cosine3 = (PRODUCT_WIDTH'(cosine2_cosine3_high) <<< 6) + PRODUCT_WIDTH'(cosine2_cosine3_low);
  assign sine2_sine3     = (PRODUCT_WIDTH'(sine2_sine3_high) <<< 6) + PRODUCT_WIDTH'(sine2_sine3_low);
  assign cosine2_sine3   = (PRODUCT_WIDTH'(cosine2_sine3_high) <<< 6) + PRODUCT_WIDTH'(cosine2_sine3_low);
  assign sine2_cosine3   = (PRODUCT_WIDTH'(sine2_cosine3_high) <<< 6) + PRODUCT_WIDTH'(sine2_cosine3_low);

  // Negated before rounding, as rnd10 rounds half up
  assign alpha_real      = COEFF_WIDTH'((cosine2_cosine3 + HALF) >>> 10);
  assign alpha_imaginary = COEFF_WIDTH'((HALF - sine2_sine3) >>> 10);
  assign beta_real       = COEFF_WIDTH'((HALF - cosine2_sine3) >>> 10);
  assign beta_imaginary  = COEFF_WIDTH'((HALF - sine2_cosine3) >>> 10);

  always_ff @(posedge clk) begin
    alpha_real_copy_ab             <= alpha_real;
    alpha_imaginary_copy_ab        <= alpha_imaginary;
    beta_real_copy_ab              <= beta_real;
    beta_imaginary_copy_ab         <= beta_imaginary;
    alpha_real_copy_pq             <= alpha_real;
    alpha_imaginary_copy_pq        <= alpha_imaginary;
    beta_real_copy_pq              <= beta_real;
    beta_imaginary_copy_pq         <= beta_imaginary;
    alpha_real_copy_uv             <= alpha_real;
    alpha_imaginary_copy_uv        <= alpha_imaginary;
    beta_real_copy_uv              <= beta_real;
    beta_imaginary_copy_uv         <= beta_imaginary;
    cosine1_late                   <= cosine1_early;
    sine1_late                     <= sine1_early;
    negated_cosine1_late           <= negated_cosine1_early;
    negated_sine1_late             <= negated_sine1_early;
    cosine_sum_late                <= cosine_sum_early;
    sine_sum_late                  <= sine_sum_early;
    negated_cosine_sum_late        <= negated_cosine_sum_early;
    negated_sine_sum_late          <= negated_sine_sum_early;
    cosine_difference_late         <= cosine_difference_early;
    sine_difference_late           <= sine_difference_early;
    negated_cosine_difference_late <= negated_cosine_difference_early;
    negated_sine_difference_late   <= negated_sine_difference_early;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_valid <= 1'b0;
    end else begin
      alpha_valid <= part_valid;
    end
  end

  // ==========================================================================
  // Turn products, edge 18
  // ==========================================================================

  // a = T(theta1, alpha), b = T(-theta1, beta)
  // p = T(theta1 + theta0, alpha), q = T(theta0 - theta1, beta)
  // u = T(theta1 - theta0, alpha), v = T(-theta1 - theta0, beta)
  logic signed [PRODUCT_WIDTH-1:0] cosine_alpha_real;
  logic signed [PRODUCT_WIDTH-1:0] sine_alpha_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] cosine_alpha_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] sine_alpha_real;
  logic signed [PRODUCT_WIDTH-1:0] cosine_beta_real;
  logic signed [PRODUCT_WIDTH-1:0] sine_beta_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] cosine_beta_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] sine_beta_real;
  logic signed [PRODUCT_WIDTH-1:0] p_cosine_real;
  logic signed [PRODUCT_WIDTH-1:0] p_sine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] p_cosine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] p_sine_real;
  logic signed [PRODUCT_WIDTH-1:0] q_cosine_real;
  logic signed [PRODUCT_WIDTH-1:0] q_sine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] q_cosine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] q_sine_real;
  logic signed [PRODUCT_WIDTH-1:0] u_cosine_real;
  logic signed [PRODUCT_WIDTH-1:0] u_sine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] u_cosine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] u_sine_real;
  logic signed [PRODUCT_WIDTH-1:0] v_cosine_real;
  logic signed [PRODUCT_WIDTH-1:0] v_sine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] v_cosine_imaginary;
  logic signed [PRODUCT_WIDTH-1:0] v_sine_real;
  logic                            product_valid;

  always_ff @(posedge clk) begin
    cosine_alpha_real      <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(alpha_real_copy_ab);
    sine_alpha_imaginary   <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_ab);
    cosine_alpha_imaginary <= PRODUCT_WIDTH'(cosine1_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_ab);
    sine_alpha_real        <= PRODUCT_WIDTH'(sine1_late) * PRODUCT_WIDTH'(alpha_real_copy_ab);
    cosine_beta_real       <= PRODUCT_WIDTH'(negated_cosine1_late) * PRODUCT_WIDTH'(beta_real_copy_ab);
    sine_beta_imaginary    <= PRODUCT_WIDTH'(negated_sine1_late) * PRODUCT_WIDTH'(beta_imaginary_copy_ab);
    cosine_beta_imaginary  <= PRODUCT_WIDTH'(negated_cosine1_late) * PRODUCT_WIDTH'(beta_imaginary_copy_ab);
    sine_beta_real         <= PRODUCT_WIDTH'(negated_sine1_late) * PRODUCT_WIDTH'(beta_real_copy_ab);
  end

  always_ff @(posedge clk) begin
    p_cosine_real      <= PRODUCT_WIDTH'(cosine_sum_late) * PRODUCT_WIDTH'(alpha_real_copy_pq);
    p_sine_imaginary   <= PRODUCT_WIDTH'(sine_sum_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_pq);
    p_cosine_imaginary <= PRODUCT_WIDTH'(cosine_sum_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_pq);
    p_sine_real        <= PRODUCT_WIDTH'(sine_sum_late) * PRODUCT_WIDTH'(alpha_real_copy_pq);
    q_cosine_real      <= PRODUCT_WIDTH'(negated_cosine_difference_late) * PRODUCT_WIDTH'(beta_real_copy_pq);
    q_sine_imaginary   <= PRODUCT_WIDTH'(negated_sine_difference_late) * PRODUCT_WIDTH'(beta_imaginary_copy_pq);
    q_cosine_imaginary <= PRODUCT_WIDTH'(negated_cosine_difference_late) * PRODUCT_WIDTH'(beta_imaginary_copy_pq);
    q_sine_real        <= PRODUCT_WIDTH'(negated_sine_difference_late) * PRODUCT_WIDTH'(beta_real_copy_pq);
    u_cosine_real      <= PRODUCT_WIDTH'(cosine_difference_late) * PRODUCT_WIDTH'(alpha_real_copy_uv);
    u_sine_imaginary   <= PRODUCT_WIDTH'(sine_difference_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_uv);
    u_cosine_imaginary <= PRODUCT_WIDTH'(cosine_difference_late) * PRODUCT_WIDTH'(alpha_imaginary_copy_uv);
    u_sine_real        <= PRODUCT_WIDTH'(sine_difference_late) * PRODUCT_WIDTH'(alpha_real_copy_uv);
    v_cosine_real      <= PRODUCT_WIDTH'(negated_cosine_sum_late) * PRODUCT_WIDTH'(beta_real_copy_uv);
    v_sine_imaginary   <= PRODUCT_WIDTH'(negated_sine_sum_late) * PRODUCT_WIDTH'(beta_imaginary_copy_uv);
    v_cosine_imaginary <= PRODUCT_WIDTH'(negated_cosine_sum_late) * PRODUCT_WIDTH'(beta_imaginary_copy_uv);
    v_sine_real        <= PRODUCT_WIDTH'(negated_sine_sum_late) * PRODUCT_WIDTH'(beta_real_copy_uv);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= alpha_valid;
    end
  end

  // ==========================================================================
  // Rounded a, b, p, q, u and v into the broadcast register, edge 19
  // ==========================================================================

  logic signed [SUM_WIDTH-1:0]   a_real_sum;
  logic signed [SUM_WIDTH-1:0]   a_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   b_real_sum;
  logic signed [SUM_WIDTH-1:0]   b_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   p_real_sum;
  logic signed [SUM_WIDTH-1:0]   p_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   q_real_sum;
  logic signed [SUM_WIDTH-1:0]   q_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   u_real_sum;
  logic signed [SUM_WIDTH-1:0]   u_imaginary_sum;
  logic signed [SUM_WIDTH-1:0]   v_real_sum;
  logic signed [SUM_WIDTH-1:0]   v_imaginary_sum;

  assign a_real_sum      = SUM_WIDTH'(cosine_alpha_real) + SUM_WIDTH'(sine_alpha_imaginary) + SUM_WIDTH'(HALF);
  assign a_imaginary_sum = SUM_WIDTH'(cosine_alpha_imaginary) - SUM_WIDTH'(sine_alpha_real) + SUM_WIDTH'(HALF);
  assign b_real_sum      = SUM_WIDTH'(cosine_beta_real) + SUM_WIDTH'(sine_beta_imaginary) + SUM_WIDTH'(HALF);
  assign b_imaginary_sum = SUM_WIDTH'(cosine_beta_imaginary) - SUM_WIDTH'(sine_beta_real) + SUM_WIDTH'(HALF);
  assign p_real_sum      = SUM_WIDTH'(p_cosine_real) + SUM_WIDTH'(p_sine_imaginary) + SUM_WIDTH'(HALF);
  assign p_imaginary_sum = SUM_WIDTH'(p_cosine_imaginary) - SUM_WIDTH'(p_sine_real) + SUM_WIDTH'(HALF);
  assign q_real_sum      = SUM_WIDTH'(q_cosine_real) + SUM_WIDTH'(q_sine_imaginary) + SUM_WIDTH'(HALF);
  assign q_imaginary_sum = SUM_WIDTH'(q_cosine_imaginary) - SUM_WIDTH'(q_sine_real) + SUM_WIDTH'(HALF);
  assign u_real_sum      = SUM_WIDTH'(u_cosine_real) + SUM_WIDTH'(u_sine_imaginary) + SUM_WIDTH'(HALF);
  assign u_imaginary_sum = SUM_WIDTH'(u_cosine_imaginary) - SUM_WIDTH'(u_sine_real) + SUM_WIDTH'(HALF);
  assign v_real_sum      = SUM_WIDTH'(v_cosine_real) + SUM_WIDTH'(v_sine_imaginary) + SUM_WIDTH'(HALF);
  assign v_imaginary_sum = SUM_WIDTH'(v_cosine_imaginary) - SUM_WIDTH'(v_sine_real) + SUM_WIDTH'(HALF);

  always_ff @(posedge clk) begin
    matrix_data <= {COEFF_WIDTH'(v_imaginary_sum >>> 10), COEFF_WIDTH'(v_real_sum >>> 10),
                    COEFF_WIDTH'(u_imaginary_sum >>> 10), COEFF_WIDTH'(u_real_sum >>> 10),
                    COEFF_WIDTH'(q_imaginary_sum >>> 10), COEFF_WIDTH'(q_real_sum >>> 10),
                    COEFF_WIDTH'(p_imaginary_sum >>> 10), COEFF_WIDTH'(p_real_sum >>> 10),
                    COEFF_WIDTH'(b_imaginary_sum >>> 10), COEFF_WIDTH'(b_real_sum >>> 10),
                    COEFF_WIDTH'(a_imaginary_sum >>> 10), COEFF_WIDTH'(a_real_sum >>> 10)};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_valid <= 1'b0;
    end else begin
      matrix_valid <= product_valid;
    end
  end

endmodule
