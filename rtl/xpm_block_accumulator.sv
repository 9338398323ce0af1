// ============================================================================
// xpm_block_accumulator.sv  Block sums and partial gradient output
// ============================================================================

module xpm_block_accumulator
  import xpm_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              enable,
  input  logic                                              block_first,
  input  logic                                              block_last,
  input  logic [EST_LANES*ANGLES*SYMBOL_GRADIENT_WIDTH-1:0] symbol_gradient,
  output logic [ANGLES*GW-1:0]                              gradient_data,
  output logic                                              gradient_valid
);

  localparam int SCALED_WIDTH = BLOCK_SUM_WIDTH - 8;

  typedef logic signed [BLOCK_SUM_WIDTH-1:0] block_sum_t;

  function automatic logic [GW-1:0] saturate(input block_sum_t sum);
    logic signed [SCALED_WIDTH-1:0] scaled;
    logic        [SCALED_WIDTH-GW:0] upper;

    scaled = SCALED_WIDTH'(sum >>> 8);
    upper  = scaled[SCALED_WIDTH-1:GW-1];
    if (upper == '0 || upper == '1) begin
      return scaled[GW-1:0];
    end else begin
      return {upper[SCALED_WIDTH-GW], {(GW-1){~upper[SCALED_WIDTH-GW]}}};
    end
  endfunction

  // Edge 6
  logic block_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_complete <= 1'b0;
    end else begin
      block_complete <= block_last;
    end
  end

  for (genvar angle = 0; angle < ANGLES; angle++) begin : g_angle
    block_sum_t block_sum;
    block_sum_t next_sum;

    always_comb begin
      next_sum = block_first ? '0 : block_sum;
      for (int lane = 0; lane < EST_LANES; lane++) begin
        next_sum = next_sum
                 + block_sum_t'(signed'(symbol_gradient[(ANGLES*lane+angle)*SYMBOL_GRADIENT_WIDTH +: SYMBOL_GRADIENT_WIDTH]));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        block_sum <= '0;
      end else begin
        block_sum <= next_sum;
      end
    end

    // Edge 7
    always_ff @(posedge clk) begin
      if (reset) begin
        gradient_data[angle*GW +: GW] <= '0;
      end else if (block_complete) begin
        gradient_data[angle*GW +: GW] <= saturate(block_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= block_complete && enable;
    end
  end

endmodule
