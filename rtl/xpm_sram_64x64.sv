// ============================================================================
// xpm_sram_64x64.sv  64-word by 64-bit two-port register file
// ============================================================================

module xpm_sram_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
