// ============================================================================
// xpm_gradient_reduction.sv  Receive and sum the eight partial gradients
// ============================================================================

module xpm_gradient_reduction
  import xpm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [PARTITIONS*ANGLES*GW-1:0]        gradient_data,
  input  logic [PARTITIONS-1:0]                  gradient_valid,

  output logic [ANGLES*TOTAL_GRADIENT_WIDTH-1:0] total_gradient,
  output logic                                   total_valid
);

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
  // Total gradient, edge 9
  // ==========================================================================

  // The eight partial gradients are added in one edge, so that the angle
  // update can scale the total at edge 10 and round and saturate it at
  // edge 11.
  logic signed [GW-1:0] partial [PARTITIONS][ANGLES];

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int angle = 0; angle < ANGLES; angle++) begin
        partial[partition][angle] = received_data[ANGLES*GW*partition + GW*angle +: GW];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int angle = 0; angle < ANGLES; angle++) begin
      total_gradient[TOTAL_GRADIENT_WIDTH*angle +: TOTAL_GRADIENT_WIDTH] <=
          TOTAL_GRADIENT_WIDTH'(partial[0][angle]) + TOTAL_GRADIENT_WIDTH'(partial[1][angle])
        + TOTAL_GRADIENT_WIDTH'(partial[2][angle]) + TOTAL_GRADIENT_WIDTH'(partial[3][angle])
        + TOTAL_GRADIENT_WIDTH'(partial[4][angle]) + TOTAL_GRADIENT_WIDTH'(partial[5][angle])
        + TOTAL_GRADIENT_WIDTH'(partial[6][angle]) + TOTAL_GRADIENT_WIDTH'(partial[7][angle]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= &received_valid;
    end
  end

endmodule
