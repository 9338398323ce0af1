// ============================================================================
// xpm_framing.sv  Block framing of the input symbols
// ============================================================================

module xpm_framing
  import xpm_pkg::*;
#(
  parameter int OUTPUT_EDGE = 5
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       restart,
  input  logic       symbol_valid,
  input  logic       symbol_start,
  input  logic [1:0] block_length,
  output logic       block_first,
  output logic       block_last
);

  logic       framed;
  logic [3:0] position;
  logic [3:0] last_position;
  logic [3:0] current_position;
  logic       in_block;
  logic       first;
  logic       last;

  always_comb begin
    case (block_length)
      BLOCK_4: last_position = 4'd3;
      BLOCK_8: last_position = 4'd7;
      default: last_position = 4'd15;
    endcase
  end

  // Symbol at edge 0
  assign in_block         = symbol_valid && (symbol_start || framed) && !reset && !restart;
  assign current_position = symbol_start ? 4'd0 : position;
  assign first            = in_block && current_position == 4'd0;
  assign last             = in_block && current_position == last_position;

  // Framing state
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      framed   <= 1'b0;
      position <= 4'd0;
    end else begin
      framed   <= in_block || (framed && position == 4'd0);
      position <= (in_block && !last) ? current_position + 4'd1 : 4'd0;
    end
  end

  // Flags delayed alongside the data
  logic [OUTPUT_EDGE-1:0] first_delay;
  logic [OUTPUT_EDGE-1:0] last_delay;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[OUTPUT_EDGE-2:0], first};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[OUTPUT_EDGE-2:0], last};
    end
  end

  assign block_first = first_delay[OUTPUT_EDGE-1];
  assign block_last  = last_delay[OUTPUT_EDGE-1];

endmodule
