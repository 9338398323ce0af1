// ============================================================================
// xpm_angle_update.sv  Step scaling, angle registers and update count
// ============================================================================

module xpm_angle_update
  import xpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  input  logic [3*TOTAL_GRADIENT_WIDTH-1:0] total_gradient,
  input  logic                              total_valid,
  input  logic [3*STEP_WIDTH-1:0]           step,
  input  logic                              enable,
  input  logic                              hold,
  input  logic                              clear,

  output logic [3*ANGLE_WIDTH-1:0]          angle,
  output logic [COUNT_WIDTH-1:0]            update_count,
  output logic                              angle_changed
);

  localparam int PRODUCT_WIDTH = STEP_WIDTH + TOTAL_GRADIENT_WIDTH;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 9;

  localparam logic signed [ROUNDED_WIDTH-1:0] DELTA_MAX = ROUNDED_WIDTH'(2 ** (DELTA_WIDTH - 1) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] DELTA_MIN = -ROUNDED_WIDTH'(2 ** (DELTA_WIDTH - 1));

  // ==========================================================================
  // Scaled step, edge 11
  // ==========================================================================

  logic signed [TOTAL_GRADIENT_WIDTH-1:0] gradient [3];
  logic signed [PRODUCT_WIDTH-1:0]        product [3];
  logic signed [ROUNDED_WIDTH-1:0]        rounded [3];
  logic signed [DELTA_WIDTH-1:0]          delta [3];
  logic                                   delta_valid;

  // delta = sat15(rnd9(mu G))
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      gradient[index] = total_gradient[TOTAL_GRADIENT_WIDTH*index +: TOTAL_GRADIENT_WIDTH];
      product[index]  = PRODUCT_WIDTH'(signed'({1'b0, step[STEP_WIDTH*index +: STEP_WIDTH]})) * PRODUCT_WIDTH'(gradient[index]);
      rounded[index]  = ROUNDED_WIDTH'((product[index] + PRODUCT_WIDTH'(256)) >>> 9);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (rounded[index] > DELTA_MAX) begin
        delta[index] <= DELTA_WIDTH'(DELTA_MAX);
      end else if (rounded[index] < DELTA_MIN) begin
        delta[index] <= DELTA_WIDTH'(DELTA_MIN);
      end else begin
        delta[index] <= DELTA_WIDTH'(rounded[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= total_valid;
    end
  end

  // ==========================================================================
  // Angle registers, edge 12
  // ==========================================================================

  // A clear wins over an update at the same edge
  logic apply;

  assign apply = delta_valid && enable && !hold && !clear;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (reset || clear) begin
        angle[ANGLE_WIDTH*index +: ANGLE_WIDTH] <= '0;
      end else if (apply) begin
        angle[ANGLE_WIDTH*index +: ANGLE_WIDTH] <= angle[ANGLE_WIDTH*index +: ANGLE_WIDTH] - ANGLE_WIDTH'(delta[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_count <= '0;
    end else if (apply) begin
      update_count <= update_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      angle_changed <= 1'b0;
    end else begin
      angle_changed <= apply || clear;
    end
  end

endmodule
