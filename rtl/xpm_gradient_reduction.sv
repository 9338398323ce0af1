// ============================================================================
// xpm_gradient_reduction.sv  Receive and sum the eight partial gradients
// ============================================================================

module xpm_gradient_reduction
  import xpm_pkg::*;
#(
  // The sums of the four north and the four south partitions
  localparam int HALF_GRADIENT_WIDTH = TOTAL_GRADIENT_WIDTH - 1
) (
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [PARTITIONS*ANGLES*GW-1:0]        gradient_data,
  input  logic [PARTITIONS-1:0]                  gradient_valid,

  output logic [ANGLES*HALF_GRADIENT_WIDTH-1:0]  north_sum,
  output logic [ANGLES*HALF_GRADIENT_WIDTH-1:0]  south_sum,
  output logic                                   sum_valid
);

  localparam int HALF_WIDTH = HALF_GRADIENT_WIDTH;

  // ==========================================================================
  // Receive registers, edge 8
  // ==========================================================================

  logic [PARTITIONS*ANGLES*GW-1:0] received_data;
  logic [PARTITIONS-1:0]           received_valid;

  always_ff @(posedge clk) begin
    received_data <= gradient_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received_valid <= '0;
    end else begin
      received_valid <= gradient_valid;
    end
  end

  // ==========================================================================
  // Partial sums of the north and south partitions, edge 9
  // ==========================================================================

  // The sums go to the angle update, which scales each by its step at
  // edge 10 and adds the two products at edge 11.
  logic signed [GW-1:0]         partial [PARTITIONS][ANGLES];

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int angle = 0; angle < ANGLES; angle++) begin
        partial[partition][angle] = received_data[ANGLES*GW*partition + GW*angle +: GW];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int angle = 0; angle < ANGLES; angle++) begin
      north_sum[HALF_WIDTH*angle +: HALF_WIDTH] <= HALF_WIDTH'(partial[0][angle]) + HALF_WIDTH'(partial[1][angle])
                                                 + HALF_WIDTH'(partial[2][angle]) + HALF_WIDTH'(partial[3][angle]);
      south_sum[HALF_WIDTH*angle +: HALF_WIDTH] <= HALF_WIDTH'(partial[4][angle]) + HALF_WIDTH'(partial[5][angle])
                                                 + HALF_WIDTH'(partial[6][angle]) + HALF_WIDTH'(partial[7][angle]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= &received_valid;
    end
  end

endmodule
