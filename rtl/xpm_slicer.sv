// ============================================================================
// xpm_slicer.sv  Square-grid slicer decision levels
// ============================================================================

module xpm_slicer
  import xpm_pkg::*;
(
  input  logic                        clk,
  input  logic [1:0]                  constellation,
  input  logic [7:0]                  slicer_scale,
  input  logic [4*ESTIMATE_WIDTH-1:0] estimate,
  output logic [4*ESTIMATE_WIDTH-1:0] estimate_delayed,
  output logic [4*LEVEL_WIDTH-1:0]    level,
  output logic [7:0]                  scale_delayed
);

  // Scale and level limit
  logic [7:0] scale;
  logic [9:0] scale_3;
  logic [1:0] level_limit;

  always_ff @(posedge clk) begin
    scale   <= slicer_scale;
    scale_3 <= 10'(slicer_scale) + {1'b0, slicer_scale, 1'b0};
    case (constellation)
      QPSK:    level_limit <= 2'd0;
      QAM16:   level_limit <= 2'd1;
      default: level_limit <= 2'd3;
    endcase
  end

  // Per-component decision
  //
  // A negative estimate v is measured as ~v = -v - 1, so that v >= -t for a
  // threshold t becomes ~v < t and both halves of the grid share the same
  // three comparisons against 2S, 4S and 6S.
  for (genvar component = 0; component < 4; component++) begin : g_component
    logic [ESTIMATE_WIDTH-1:0] value;
    logic                      negative;
    logic [ESTIMATE_WIDTH-2:0] magnitude;
    logic [1:0]                step;

    assign value     = estimate[component*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
    assign negative  = value[ESTIMATE_WIDTH-1];
    assign magnitude = negative ? ~value[ESTIMATE_WIDTH-2:0] : value[ESTIMATE_WIDTH-2:0];

    always_comb begin
      if (11'(magnitude) >= {scale_3, 1'b0} && level_limit == 2'd3) begin
        step = 2'd3;
      end else if (10'(magnitude) >= {scale, 2'b00} && level_limit == 2'd3) begin
        step = 2'd2;
      end else if (9'(magnitude) >= {scale, 1'b0} && level_limit != 2'd0) begin
        step = 2'd1;
      end else begin
        step = 2'd0;
      end
    end

    // Odd level k = +-(2 step + 1) in two's complement
    always_ff @(posedge clk) begin
      level[component*LEVEL_WIDTH +: LEVEL_WIDTH] <= {negative, step ^ {2{negative}}, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    estimate_delayed <= estimate;
    scale_delayed    <= scale;
  end

endmodule
