// ============================================================================
// xpm_valid_delay.sv  Output valid and start delay line
// ============================================================================

module xpm_valid_delay
  import xpm_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       restart,
  input  logic       symbol_valid,
  input  logic       symbol_start,
  input  logic [1:0] block_length,
  output logic       sym_out_valid,
  output logic       sym_out_start
);

  // The pin register and DEPTH stages give L = B + 24 cycles port to port.
  // Shorter blocks enter further down the line, so the output stays a flop.
  localparam int DEPTH   = 16 + IO_LATENCY_BASE - 1;
  localparam int ENTRY_8 = DEPTH - (8 + IO_LATENCY_BASE - 1);
  localparam int ENTRY_4 = DEPTH - (4 + IO_LATENCY_BASE - 1);

  logic             block_4;
  logic             block_8;
  logic             block_16;
  logic             start;
  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0] start_line;
  logic [DEPTH-1:0] valid_entry;
  logic [DEPTH-1:0] start_entry;

  assign block_4  = block_length == BLOCK_4;
  assign block_8  = block_length == BLOCK_8;
  assign block_16 = !block_4 && !block_8;
  assign start    = symbol_valid && symbol_start;

  // ==========================================================================
  // Entry points by block length
  // ==========================================================================

  always_comb begin
    valid_entry          = '0;
    valid_entry[0]       = symbol_valid && block_16;
    valid_entry[ENTRY_8] = symbol_valid && block_8;
    valid_entry[ENTRY_4] = symbol_valid && block_4;
  end

  always_comb begin
    start_entry          = '0;
    start_entry[0]       = start && block_16;
    start_entry[ENTRY_8] = start && block_8;
    start_entry[ENTRY_4] = start && block_4;
  end

  // ==========================================================================
  // Delay line, cleared by reset and by a change of block length
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      valid_line <= '0;
      start_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], 1'b0} | valid_entry;
      start_line <= {start_line[DEPTH-2:0], 1'b0} | start_entry;
    end
  end

  assign sym_out_valid = valid_line[DEPTH-1];
  assign sym_out_start = start_line[DEPTH-1];

endmodule
