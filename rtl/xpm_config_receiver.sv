// ============================================================================
// xpm_config_receiver.sv  Configuration handshake and copy, dsp_clk side
// ============================================================================

module xpm_config_receiver
  import xpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           crossing_reset,
  input  logic                           config_reset,

  input  logic                           request,
  input  logic [CONFIG_BUNDLE_WIDTH-1:0] shadow,
  output logic                           acknowledge,

  output logic                           load,
  output logic                           updated,
  output logic                           clear,
  output logic                           block_length_change,
  output logic                           framing_restart,
  output logic [1:0]                     framing_block_length,

  output logic                           enable,
  output logic [1:0]                     block_length,
  output logic [ANGLES*STEP_WIDTH-1:0]   step,

  output logic                           config_enable,
  output logic [1:0]                     config_block_length,
  output logic [1:0]                     config_constellation,
  output logic [7:0]                     config_slicer_scale
);

  localparam logic [CONFIG_BUNDLE_WIDTH-1:0] RESET_BUNDLE = {1'b0, RESET_SLICER_SCALE, RESET_STEP, QPSK, RESET_BLOCK_LENGTH, 1'b0};

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  logic request_sync;

  xpm_sync u_request_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign load = request_sync && !acknowledge && !crossing_reset;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // ==========================================================================
  // Configuration copy, loaded from the stable shadow
  // ==========================================================================

  logic [CONFIG_BUNDLE_WIDTH-1:0] bundle;
  logic [CONFIG_BUNDLE_WIDTH-1:0] bundle_next;
  logic [1:0]                     length_code;
  logic [1:0]                     length_code_next;
  logic [1:0]                     block_length_next;
  logic [1:0]                     constellation;
  logic [7:0]                     slicer_scale;
  logic                           clear_toggle;
  logic                           length_changed;
  logic                           length_changed_late;
  logic [1:0]                     framing_block_length_previous;

  always_comb begin
    if (config_reset) begin
      bundle_next = RESET_BUNDLE;
    end else if (load) begin
      bundle_next = shadow;
    end else begin
      bundle_next = bundle;
    end
  end

  always_ff @(posedge clk) begin
    bundle <= bundle_next;
  end

  assign {clear_toggle, slicer_scale, step, constellation, length_code, enable} = bundle;

  // Code 3 is sent on as code 2, so that no level sees a change of B
  assign length_code_next  = bundle_next[2:1];
  assign block_length      = length_code[1] ? BLOCK_16 : length_code;
  assign block_length_next = length_code_next[1] ? BLOCK_16 : length_code_next;

  // Events for the band, one edge after the copy changes
  always_ff @(posedge clk) begin
    updated             <= load || config_reset;
    clear               <= load && shadow[CONFIG_BUNDLE_WIDTH-1] != clear_toggle;
    length_changed      <= block_length_next != block_length;
    length_changed_late <= length_changed;
  end

  // The restart discards two input cycles, so that sym_out_valid stays low
  // for one full new latency after the delay line is cleared.
  assign block_length_change = length_changed || length_changed_late;


  // ==========================================================================
  // Partition configuration outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    config_enable        <= enable;
    config_block_length  <= block_length;
    config_constellation <= constellation;
    config_slicer_scale  <= slicer_scale;
  end

  // ==========================================================================
  // Length for the band's framing copy
  // ==========================================================================

  // The partitions' pin registers take config_block_length one edge later,
  // and their framing restarts when that copy differs from its previous
  // value. The band's framing copy frames with the same copy and restarts at
  // the same edge, so both frame every input cycle with the same length and
  // take, ignore or drop the same blocks.
  always_ff @(posedge clk) begin
    framing_block_length          <= config_block_length;
    framing_block_length_previous <= framing_block_length;
  end

  assign framing_restart = framing_block_length != framing_block_length_previous;

endmodule
