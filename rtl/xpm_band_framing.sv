// ============================================================================
// xpm_band_framing.sv  Block framing copy and dropped block count
// ============================================================================

module xpm_band_framing
  import xpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   restart,
  input  logic                   symbol_valid,
  input  logic                   symbol_start,
  input  logic [1:0]             block_length,
  output logic [COUNT_WIDTH-1:0] dropped_count
);

  logic       framed;
  logic [3:0] position;
  logic [3:0] last_position;
  logic [3:0] current_position;
  logic       in_block;
  logic       block_open;
  logic       drop;

  always_comb begin
    case (block_length)
      BLOCK_4: last_position = 4'd3;
      BLOCK_8: last_position = 4'd7;
      default: last_position = 4'd15;
    endcase
  end

  // ==========================================================================
  // Framing state
  // ==========================================================================

  // Position 0 of a framed stream lies between blocks
  assign in_block         = symbol_valid && (symbol_start || framed);
  assign current_position = symbol_start ? 4'd0 : position;
  assign block_open       = framed && position != 4'd0;
  assign drop             = block_open && (!symbol_valid || symbol_start);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      framed   <= 1'b0;
      position <= 4'd0;
    end else if (in_block) begin
      framed   <= 1'b1;
      position <= current_position == last_position ? 4'd0 : current_position + 4'd1;
    end else if (drop) begin
      framed   <= 1'b0;
      position <= 4'd0;
    end
  end

  // ==========================================================================
  // Dropped blocks, a restart drops nothing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (drop && !restart) begin
      dropped_count <= dropped_count + 1'b1;
    end
  end

endmodule
