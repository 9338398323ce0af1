// ============================================================================
// xpm_angle_update.sv  Step scaling, angles, frequency term and update count
// ============================================================================

module xpm_angle_update
  import xpm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [ANGLES*TOTAL_GRADIENT_WIDTH-1:0] total_gradient,
  input  logic                                   total_valid,
  input  logic [ANGLES*STEP_WIDTH-1:0]           step,
  input  logic                                   enable,
  input  logic                                   hold,
  input  logic                                   clear,
  input  logic                                   block_length_change,

  output logic [ANGLES*ANGLE_WIDTH-1:0]          angle,
  output logic [2*ANGLE_WIDTH-1:0]               angle_sum,
  output logic [COUNT_WIDTH-1:0]                 update_count,
  output logic                                   angle_changed
);

  localparam int PRODUCT_WIDTH = STEP_WIDTH + TOTAL_GRADIENT_WIDTH;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 9;
  localparam int COMMON_PHASE  = ANGLES - 1;

  localparam logic signed [ROUNDED_WIDTH-1:0] DELTA_MAX = ROUNDED_WIDTH'(2 ** (DELTA_WIDTH - 1) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] DELTA_MIN = -ROUNDED_WIDTH'(2 ** (DELTA_WIDTH - 1));

  localparam logic signed [FREQUENCY_WIDTH-1:0] FREQUENCY_MAX = {1'b0, {(FREQUENCY_WIDTH-1){1'b1}}};
  localparam logic signed [FREQUENCY_WIDTH-1:0] FREQUENCY_MIN = {1'b1, {(FREQUENCY_WIDTH-1){1'b0}}};

  // ==========================================================================
  // Scaled gradient, edge 10, and scaled step, edge 11
  // ==========================================================================

  // delta = sat15(rnd9(mu G)). The product is registered at edge 10 and
  // rounded and saturated at edge 11, so that no product shares a cycle
  // with its rounding and saturation.

  // The steps are copied beside their multipliers on the band's clock, one
  // edge after the configuration copy loads them. The configuration copy
  // stands on the ungated clock across the band, and its step bits reached
  // these products through 60 ps of fan-out buffers.
  logic [ANGLES*STEP_WIDTH-1:0] step_local;

  always_ff @(posedge clk) begin
    step_local <= step;
  end

  logic signed [PRODUCT_WIDTH-1:0]        product [ANGLES];
  logic                                   product_valid;
  logic signed [ROUNDED_WIDTH-1:0]        rounded [ANGLES];
  logic signed [DELTA_WIDTH-1:0]          delta [ANGLES];
  logic                                   delta_valid;

  always_ff @(posedge clk) begin
    for (int index = 0; index < ANGLES; index++) begin
      product[index] <= PRODUCT_WIDTH'(signed'({1'b0, step_local[STEP_WIDTH*index +: STEP_WIDTH]}))
                      * PRODUCT_WIDTH'(signed'(total_gradient[TOTAL_GRADIENT_WIDTH*index +: TOTAL_GRADIENT_WIDTH]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= total_valid;
    end
  end

  always_comb begin
    for (int index = 0; index < ANGLES; index++) begin
      rounded[index] = ROUNDED_WIDTH'((product[index] + PRODUCT_WIDTH'(256)) >>> 9);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ANGLES; index++) begin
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
      delta_valid <= product_valid;
    end
  end

  // ==========================================================================
  // Angle and frequency registers, edge 12
  // ==========================================================================

  // A clear wins over an update at the same edge
  logic                              apply;
  logic signed [FREQUENCY_WIDTH-1:0] frequency;
  logic signed [FREQUENCY_WIDTH:0]   frequency_next;
  logic signed [ANGLE_WIDTH-1:0]     frequency_turn;

  assign apply = delta_valid && enable && !hold && !clear;

  // The common phase also gains the frequency term as it stood before the update
  assign frequency_turn = ANGLE_WIDTH'(frequency >>> 8);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      angle <= '0;
    end else if (apply) begin
      for (int index = 0; index < COMMON_PHASE; index++) begin
        angle[ANGLE_WIDTH*index +: ANGLE_WIDTH] <= angle[ANGLE_WIDTH*index +: ANGLE_WIDTH] - ANGLE_WIDTH'(delta[index]);
      end
      angle[ANGLE_WIDTH*COMMON_PHASE +: ANGLE_WIDTH] <= angle[ANGLE_WIDTH*COMMON_PHASE +: ANGLE_WIDTH] - ANGLE_WIDTH'(delta[COMMON_PHASE])
                                                      + frequency_turn;
    end
  end

  // The sine table takes theta1 + theta0 and theta1 - theta0 from registers
  // that load with the angles, so that no adder stands ahead of it at edge 13.
  logic [ANGLE_WIDTH-1:0] angle1;
  logic [ANGLE_WIDTH-1:0] angle0;
  logic [ANGLE_WIDTH-1:0] step_1;
  logic [ANGLE_WIDTH-1:0] step_0;

  assign angle1 = angle[0 +: ANGLE_WIDTH];
  assign angle0 = angle[ANGLE_WIDTH*COMMON_PHASE +: ANGLE_WIDTH];
  assign step_1 = ANGLE_WIDTH'(delta[0]);
  assign step_0 = ANGLE_WIDTH'(delta[COMMON_PHASE]) - frequency_turn;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      angle_sum <= '0;
    end else if (apply) begin
      angle_sum[0 +: ANGLE_WIDTH]           <= angle1 + angle0 - step_1 - step_0;
      angle_sum[ANGLE_WIDTH +: ANGLE_WIDTH] <= angle1 - angle0 - step_1 + step_0;
    end
  end

  // f = sat24(f - 16 delta0). f counts codes per block, so a new block
  // length clears it.
  assign frequency_next = (FREQUENCY_WIDTH+1)'(frequency) - ((FREQUENCY_WIDTH+1)'(delta[COMMON_PHASE]) <<< FREQUENCY_SHIFT);

  always_ff @(posedge clk) begin
    if (reset || clear || block_length_change) begin
      frequency <= '0;
    end else if (apply) begin
      if (frequency_next > (FREQUENCY_WIDTH+1)'(FREQUENCY_MAX)) begin
        frequency <= FREQUENCY_MAX;
      end else if (frequency_next < (FREQUENCY_WIDTH+1)'(FREQUENCY_MIN)) begin
        frequency <= FREQUENCY_MIN;
      end else begin
        frequency <= FREQUENCY_WIDTH'(frequency_next);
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
