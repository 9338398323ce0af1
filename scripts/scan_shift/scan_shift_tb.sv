// ============================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam real PERIOD  = 10.0;
  localparam int  MARGIN  = 64;
  localparam int  WINDOW  = 256;
  localparam int  CYCLES  = LONGEST + MARGIN + WINDOW;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // Both clock ports take the tester's clock and scan_enable is held high,
  // which opens every clock gate through its test enable.
  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

`ifdef PARTITION_LEVEL
  xpm_partition dut (
    .dsp_clk             (clock),
    .dsp_reset           (1'b0),
    .sym_in_data         (64'd0),
    .sym_in_valid        (1'b0),
    .sym_in_start        (1'b0),
    .sym_out_data        (),
    .gradient_data       (),
    .gradient_valid      (),
    .matrix_data         (144'd0),
    .matrix_valid        (1'b0),
    .config_enable       (1'b0),
    .config_block_length (2'd0),
    .config_constellation(2'd0),
    .config_slicer_scale (8'd0),
    .scan_enable         (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`else
  xpm_tracker dut (
    .dsp_clk       (clock),
    .dsp_rst_n     (1'b1),
    .sym_in_data   (512'd0),
    .sym_in_valid  (1'b0),
    .sym_in_start  (1'b0),
    .sym_out_data  (),
    .sym_out_valid (),
    .sym_out_start (),
    .sb_hold       (1'b0),
    .sb_clear      (1'b0),
    .hclk          (clock),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd3),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (),
    .hrdata        (),
    .hresp         (),
    .scan_enable   (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // After the rising edge of cycle c, the last flop of a chain of length L
  // holds the bit driven in cycle c - L + 1, inverted once for every flop
  // and inverter on the way.
  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];
  int failures = 0;

  function automatic int measured_length(int chain, output bit inverted);
    for (int length = 1; length <= LONGEST + MARGIN; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int cycle = LONGEST + MARGIN; cycle < CYCLES && same; cycle++) begin
          same = response[chain][cycle] == (stimulus[chain][cycle - length + 1] ^ polarity[0]);
        end
        if (same) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) stimulus[chain][cycle] = $urandom_range(1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle] = scan_out[OUT_BIT[chain]];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      int length;
      bit inverted;
      for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
        if (LENGTH[chain] == 0) break;
        errors += response[chain][cycle] != (stimulus[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain][0]);
      end
      length = measured_length(chain, inverted);
      $display("chain %0d: expected %0d flops %0s, measured %0d %0s, %0d bit errors", chain,
               LENGTH[chain], INVERTED[chain] ? "inverted" : "upright", length,
               inverted ? "inverted" : "upright", errors);
      if (LENGTH[chain] == 0 || errors != 0 || length != LENGTH[chain] || inverted != INVERTED[chain][0]) begin
        failures++;
      end
    end
    $display("FIGURE scan_shift_cycles %0d", CYCLES);
    $display("FIGURE scan_chains_failing %0d", failures);
    if (failures == 0) $display("SCAN SHIFT SIMULATION PASS");
    else $display("SCAN SHIFT SIMULATION FAIL");
    $finish;
  end

endmodule
