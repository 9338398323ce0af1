// ============================================================================
// xpm_slicer.sv  Square-grid slicer and decision error
// ============================================================================

module xpm_slicer
  import xpm_pkg::*;
(
  input  logic                        clk,
  input  logic [1:0]                  constellation,
  input  logic [7:0]                  slicer_scale,
  input  logic [4*ESTIMATE_WIDTH-1:0] estimate,
  output logic [4*ESTIMATE_WIDTH-1:0] estimate_delayed,
  output logic [4*ERROR_WIDTH-1:0]    error
);

  // Odd multiples of the scale
  logic [1:0]  level_limit;
  logic [9:0]  scale_3;
  logic [10:0] scale_5;
  logic [10:0] scale_7;

  always_ff @(posedge clk) begin
    case (constellation)
      QPSK:    level_limit <= 2'd0;
      QAM16:   level_limit <= 2'd1;
      default: level_limit <= 2'd3;
    endcase
    scale_3 <= 10'(slicer_scale) + {1'b0, slicer_scale, 1'b0};
    scale_5 <= 11'(slicer_scale) + {1'b0, slicer_scale, 2'b00};
    scale_7 <= {slicer_scale, 3'b000} - 11'(slicer_scale);
  end

  // Per-component decision
  //
  // A negative estimate v is measured as ~v = -v - 1, so that v >= -t for a
  // threshold t becomes ~v < t and both halves of the grid share the same
  // three comparisons against 2S, 4S and 6S.
  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [ESTIMATE_WIDTH-1:0] value;
    logic                             negative;
    logic        [ESTIMATE_WIDTH-2:0] magnitude;
    logic        [1:0]                level;
    logic        [10:0]               decision_magnitude;
    logic signed [ERROR_WIDTH-1:0]    difference;

    assign value     = estimate[component*ESTIMATE_WIDTH +: ESTIMATE_WIDTH];
    assign negative  = value[ESTIMATE_WIDTH-1];
    assign magnitude = negative ? ~value[ESTIMATE_WIDTH-2:0] : value[ESTIMATE_WIDTH-2:0];

    always_comb begin
      if (11'(magnitude) >= {scale_3, 1'b0} && level_limit == 2'd3) begin
        level = 2'd3;
      end else if (10'(magnitude) >= {slicer_scale, 2'b00} && level_limit == 2'd3) begin
        level = 2'd2;
      end else if (9'(magnitude) >= {slicer_scale, 1'b0} && level_limit != 2'd0) begin
        level = 2'd1;
      end else begin
        level = 2'd0;
      end
    end

    always_comb begin
      case (level)
        2'd0:    decision_magnitude = 11'(slicer_scale);
        2'd1:    decision_magnitude = 11'(scale_3);
        2'd2:    decision_magnitude = scale_5;
        default: decision_magnitude = scale_7;
      endcase
    end

    assign difference = negative ? ERROR_WIDTH'(value) + ERROR_WIDTH'(decision_magnitude)
                                 : ERROR_WIDTH'(value) - ERROR_WIDTH'(decision_magnitude);

    always_ff @(posedge clk) begin
      error[component*ERROR_WIDTH +: ERROR_WIDTH] <= difference;
    end
  end

  always_ff @(posedge clk) begin
    estimate_delayed <= estimate;
  end

endmodule
