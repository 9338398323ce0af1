// ============================================================================
// xpm_delay_line.sv  Symbol delay line in the register file
// ============================================================================

module xpm_delay_line
  import xpm_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  block_length,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [5:0]  delay;
  logic [63:0] memory_data;

  always_comb begin
    case (block_length)
      BLOCK_4: delay = 6'(SRAM_DELAY_BASE + 4);
      BLOCK_8: delay = 6'(SRAM_DELAY_BASE + 8);
      default: delay = 6'(SRAM_DELAY_BASE + 16);
    endcase
  end

  // Read pointer trails the write pointer by the delay
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - delay;

  xpm_sram_64x64 u_sram (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (memory_data)
  );

  always_ff @(posedge clk) begin
    read_data <= memory_data;
  end

endmodule
