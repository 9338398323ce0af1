// ============================================================================
// xpm_partition_tb.sv  Bench of one partition alone: its gradient port
// ============================================================================
// The tracker's bench reaches a partition only through the band, which
// reads gradient_data in the cycle of gradient_valid alone. The interface
// definition (ports of xpm_partition) states that gradient_valid comes once
// for each complete block and that gradient_data changes only with it, so
// this bench checks the port in every cycle. It
// drives random symbols in blocks of the configured length, with gaps in
// sym_in_valid, under a random matrix, and checks that
// - gradient_data changes only in a cycle where gradient_valid is high,
// - gradient_valid comes once for each complete block, and
// - the port carries more than one value, so that the first check bites.
// Each BLOCK_LENGTH code is run in turn. Plusargs: +seed=N, +period_ns=T.
`timescale 1ns / 1ps

module xpm_partition_tb;

  localparam int GRADIENT_WIDTH = 64;
  localparam int MATRIX_WIDTH   = 144;

  logic                      dsp_clk = 1'b0;
  logic                      dsp_reset = 1'b1;
  logic [63:0]               sym_in_data = '0;
  logic                      sym_in_valid = 1'b0;
  logic                      sym_in_start = 1'b0;
  logic [63:0]               sym_out_data;
  logic [GRADIENT_WIDTH-1:0] gradient_data;
  logic                      gradient_valid;
  logic [MATRIX_WIDTH-1:0]   matrix_data = '0;
  logic                      matrix_valid = 1'b0;
  logic                      config_enable = 1'b0;
  logic [1:0]                config_block_length = 2'd0;
  logic [1:0]                config_constellation = 2'd1;
  logic [7:0]                config_slicer_scale = 8'h40;
  logic [3:0]                scan_out;

  xpm_partition dut (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (dsp_reset),
    .sym_in_data          (sym_in_data),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data),
    .gradient_data        (gradient_data),
    .gradient_valid       (gradient_valid),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  real period_ns = 0.941;
  int  seed = 1;
  int  blocks = 0;
  int  pulses = 0;
  int  changes = 0;
  int  errors = 0;
  bit  checking = 1'b0;
  logic [GRADIENT_WIDTH-1:0] previous;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  // Watchdog
  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic int block_cycles(int code);
    return code == 0 ? 4 : code == 1 ? 8 : 16;
  endfunction

  // Stimulus on the falling edge
  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge dsp_clk);
      sym_in_valid = 1'b0;
      sym_in_start = 1'b0;
      matrix_valid = 1'b0;
    end
  endtask

  initial begin : stimulus
    int length;
    int unused;
    unused = $urandom(seed);
    repeat (8) @(negedge dsp_clk);
    dsp_reset = 1'b0;
    config_enable = 1'b1;
    idle_cycles(70);
    // A random matrix, so that the slicer's errors and the gradients are
    // not zero
    @(negedge dsp_clk);
    for (int word = 0; word < MATRIX_WIDTH / 32 + 1; word++) begin
      matrix_data[word*32 +: 32] = $urandom;
    end
    matrix_valid = 1'b1;
    idle_cycles(4);
    checking = 1'b1;
    // Each block length in turn, changed while the partition is idle
    for (int code = 0; code < 3; code++) begin
      // The last block completes before the change, which would drop it.
      idle_cycles(30);
      config_block_length = 2'(code);
      length = block_cycles(code);
      // A start within 64 cycles of a change of BLOCK_LENGTH may or may
      // not begin a block (specification, section 5).
      idle_cycles(100);
      for (int block = 0; block < 30; block++) begin
        for (int cycle = 0; cycle < length; cycle++) begin
          @(negedge dsp_clk);
          sym_in_data  = {$urandom, $urandom};
          sym_in_valid = 1'b1;
          sym_in_start = cycle == 0;
          matrix_valid = 1'b0;
        end
        blocks++;
        // Gaps between some blocks
        if ($urandom_range(0, 2) == 0) idle_cycles($urandom_range(1, 5));
      end
    end
    idle_cycles(80);
    if (pulses != blocks) begin
      $display("BENCH FAIL %0d gradient_valid pulses for %0d complete blocks", pulses, blocks);
      errors++;
    end
    if (changes < 2) begin
      $display("BENCH FAIL gradient_data changed %0d times, too few to test that it holds", changes);
      errors++;
    end
    $display("gradient_valid pulses: %0d, changes of gradient_data: %0d", pulses, changes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Checks on the rising edge's results, read at the falling edge
  always @(negedge dsp_clk) begin
    if (checking) begin
      if (gradient_valid) begin
        pulses++;
        if (gradient_data != previous) changes++;
      end else if (gradient_data != previous) begin
        if (errors < 5) begin
          $display("BENCH FAIL gradient_data changed from %h to %h without gradient_valid at %0.3f ns",
                   previous, gradient_data, $realtime);
        end
        errors++;
      end
    end
    previous = gradient_data;
  end

endmodule
