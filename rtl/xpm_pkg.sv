// ============================================================================
// xpm_pkg.sv  Shared parameters and widths of the tracker
// ============================================================================

package xpm_pkg;

  // Sizing
  localparam int EST_LANES       = 1;
  localparam int PARTITIONS      = 8;
  localparam int LANES           = 16;

  // Symbol and coefficient widths
  localparam int SAMPLE_WIDTH    = 8;
  localparam int COEFF_WIDTH     = 12;
  localparam int ESTIMATE_WIDTH  = 10;
  localparam int DECISION_WIDTH  = 12;
  localparam int ERROR_WIDTH     = 13;
  localparam int LEVEL_WIDTH     = 4;

  // Gradient and angle widths, four angles with the common phase last
  localparam int ANGLES                = 4;
  localparam int SYMBOL_GRADIENT_WIDTH = 25;
  localparam int PHASE_FACTOR_WIDTH    = 15;
  localparam int PHASE_PRODUCT_WIDTH   = 26;
  localparam int PHASE_GRADIENT_WIDTH  = 20;
  localparam int BLOCK_SUM_WIDTH       = 30;
  localparam int GW                    = 16;
  localparam int TOTAL_GRADIENT_WIDTH  = 19;
  localparam int STEP_WIDTH            = 8;
  localparam int ANGLE_WIDTH           = 16;
  localparam int DELTA_WIDTH           = 15;
  localparam int FREQUENCY_WIDTH       = 24;
  localparam int FREQUENCY_SHIFT       = 4;

  // Matrix bus {vi, vr, ui, ur, qi, qr, pi, pr, bi, br, ai, ar}
  localparam int OUTPUT_MATRIX_WIDTH     = 4 * COEFF_WIDTH;
  localparam int ESTIMATION_MATRIX_WIDTH = 8 * COEFF_WIDTH;
  localparam int MATRIX_WIDTH            = OUTPUT_MATRIX_WIDTH + ESTIMATION_MATRIX_WIDTH;
  localparam int COEFF_ONE               = 1024;

  // Block length codes
  localparam logic [1:0] BLOCK_4  = 2'd0;
  localparam logic [1:0] BLOCK_8  = 2'd1;
  localparam logic [1:0] BLOCK_16 = 2'd2;

  // Constellation codes
  localparam logic [1:0] QPSK    = 2'd0;
  localparam logic [1:0] QAM16   = 2'd1;
  localparam logic [1:0] QAM64   = 2'd2;

  // Latency
  localparam int LOOP_LATENCY    = 21;
  localparam int SRAM_DELAY_BASE = 18;
  localparam int IO_LATENCY_BASE = 24;

  // Register reset values
  localparam logic [1:0]                   RESET_BLOCK_LENGTH = BLOCK_16;
  localparam logic [ANGLES*STEP_WIDTH-1:0] RESET_STEP    = 32'h10101010;
  localparam logic [7:0]                   RESET_SLICER_SCALE = 8'h40;

  // Crossing bundles
  localparam int COUNT_WIDTH         = 16;
  localparam int CONFIG_BUNDLE_WIDTH = 46;
  localparam int SNAPSHOT_WIDTH      = ANGLES * ANGLE_WIDTH + 2 * COUNT_WIDTH;

endpackage
