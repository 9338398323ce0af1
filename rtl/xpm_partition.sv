// ============================================================================
// xpm_partition.sv  Hardened partition of two symbol lanes
// ============================================================================

module xpm_partition
  import xpm_pkg::*;
(
  input  logic                    dsp_clk,
  input  logic                    dsp_reset,

  input  logic [63:0]             sym_in_data,
  input  logic                    sym_in_valid,
  input  logic                    sym_in_start,
  output logic [63:0]             sym_out_data,

  output logic [ANGLES*GW-1:0]    gradient_data,
  output logic                    gradient_valid,
  input  logic [MATRIX_WIDTH-1:0] matrix_data,
  input  logic                    matrix_valid,

  input  logic                    config_enable,
  input  logic [1:0]              config_block_length,
  input  logic [1:0]              config_constellation,
  input  logic [7:0]              config_slicer_scale,

  input  logic                    scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]              scan_out
);

  localparam int DRAIN_CYCLES = 63;

  typedef struct packed {
    logic       enable;
    logic [1:0] block_length;
    logic [1:0] constellation;
    logic [7:0] slicer_scale;
  } config_t;

  // ==========================================================================
  // Pin registers, ungated
  // ==========================================================================

  logic                    reset;
  logic [63:0]             symbol_data;
  logic                    symbol_valid;
  logic                    symbol_start;
  logic [MATRIX_WIDTH-1:0] matrix;
  logic                    matrix_load;
  config_t                 configuration;

  always_ff @(posedge dsp_clk) begin
    reset         <= dsp_reset;
    symbol_data   <= sym_in_data;
    symbol_valid  <= sym_in_valid;
    symbol_start  <= sym_in_start;
    matrix        <= matrix_data;
    matrix_load   <= matrix_valid;
    configuration <= {config_enable, config_block_length, config_constellation, config_slicer_scale};
  end

  // ==========================================================================
  // Activity counter and root clock gate, ungated
  // ==========================================================================

  config_t    configuration_previous;
  logic       config_changed;
  logic       block_length_changed;
  logic       activity;
  logic [5:0] drain_count;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge dsp_clk) begin
    configuration_previous <= configuration;
  end

  assign config_changed       = configuration != configuration_previous;
  assign block_length_changed = configuration.block_length != configuration_previous.block_length;

  // The enable comes straight from the ungated pin registers, so that the
  // first valid cycle after idle opens the gate for the next edge. The drain
  // count keeps it open for 64 edges after the last activity, longer than the
  // deepest pipeline (40 cycles at blocks of 16).
  assign activity = reset || symbol_valid || matrix_load || config_changed;

  always_ff @(posedge dsp_clk) begin
    if (activity) begin
      drain_count <= 6'(DRAIN_CYCLES);
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign gate_enable = activity || drain_count != 6'd0;

  xpm_clock_gate u_clock_gate (
    .clk         (dsp_clk),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Coefficient registers, edge 21
  // ==========================================================================

  logic [ESTIMATION_MATRIX_WIDTH-1:0] estimation_matrix;
  logic [OUTPUT_MATRIX_WIDTH-1:0]     output_matrix;

  xpm_coefficient_register #(
    .PAIRS (2)
  ) u_estimation_coefficients (
    .clk        (gated_clk),
    .reset      (reset),
    .load       (matrix_load),
    .matrix_in  (matrix[MATRIX_WIDTH-1:OUTPUT_MATRIX_WIDTH]),
    .matrix_out (estimation_matrix)
  );

  xpm_coefficient_register u_output_coefficients (
    .clk        (gated_clk),
    .reset      (reset),
    .load       (matrix_load),
    .matrix_in  (matrix[OUTPUT_MATRIX_WIDTH-1:0]),
    .matrix_out (output_matrix)
  );

  // ==========================================================================
  // Estimation, edges 1 to 7
  // ==========================================================================

  logic                                              block_first;
  logic                                              block_last;
  logic [EST_LANES*ANGLES*SYMBOL_GRADIENT_WIDTH-1:0] symbol_gradient;

  xpm_framing #(
    .OUTPUT_EDGE (5)
  ) u_framing (
    .clk          (gated_clk),
    .reset        (reset),
    .restart      (block_length_changed),
    .symbol_valid (symbol_valid),
    .symbol_start (symbol_start),
    .block_length (configuration.block_length),
    .block_first  (block_first),
    .block_last   (block_last)
  );

  for (genvar lane = 0; lane < EST_LANES; lane++) begin : g_estimation
    xpm_estimation_lane u_lane (
      .clk           (gated_clk),
      .symbol        (symbol_data[32*lane +: 32]),
      .matrix        (estimation_matrix),
      .constellation (configuration.constellation),
      .slicer_scale  (configuration.slicer_scale),
      .gradient      (symbol_gradient[ANGLES*SYMBOL_GRADIENT_WIDTH*lane +: ANGLES*SYMBOL_GRADIENT_WIDTH])
    );
  end

  xpm_block_accumulator u_accumulator (
    .clk             (gated_clk),
    .reset           (reset),
    .enable          (configuration.enable),
    .block_first     (block_first),
    .block_last      (block_last),
    .symbol_gradient (symbol_gradient),
    .gradient_data   (gradient_data),
    .gradient_valid  (gradient_valid)
  );

  // ==========================================================================
  // Delay line and output rotation, edges B+19 to B+23 after capture
  // ==========================================================================

  logic [63:0] delayed_data;

  xpm_delay_line u_delay_line (
    .clk          (gated_clk),
    .reset        (reset),
    .block_length (configuration.block_length),
    .write_data   (symbol_data),
    .read_data    (delayed_data)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_output
    xpm_rotation #(
      .SHIFT        (10),
      .OUTPUT_WIDTH (SAMPLE_WIDTH),
      .SUM_STAGE    (1'b1)
    ) u_rotation (
      .clk     (gated_clk),
      .symbol  (delayed_data[32*lane +: 32]),
      .matrix  (output_matrix),
      .rotated (sym_out_data[32*lane +: 32])
    );
  end

  assign scan_out = '0;

endmodule
