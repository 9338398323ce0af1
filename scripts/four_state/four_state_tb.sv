// ============================================================================
// four_state_tb.sv  Control outputs after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real DSP_PERIOD     = 0.941;
  localparam real HCLK_PERIOD    = 2.5;
  localparam int  DSP_RESET      = 64;
  localparam int  HCLK_RESET     = 16;
  localparam int  DATAPATH_DRAIN = 64;
  localparam int  WATCH_CYCLES   = 1024;
  localparam int  TRAFFIC_CYCLES = 96;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         dsp_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic         sym_in_valid = 1'b0;
  logic         sym_in_start = 1'b0;
  wire  [511:0] sym_out_data;
  wire          sym_out_valid;
  wire          sym_out_start;
  logic         sb_hold = 1'b0;
  logic         sb_clear = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'd3;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         scan_enable = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  xpm_tracker dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .sym_in_data   (sym_in_data),
    .sym_in_valid  (sym_in_valid),
    .sym_in_start  (sym_in_start),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start),
    .sb_hold       (sb_hold),
    .sb_clear      (sb_clear),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================
  // hresetn is released just after an hclk edge, as an AHB-Lite master does.
  initial begin
    repeat (HCLK_RESET) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  initial begin
    repeat (DSP_RESET) @(posedge dsp_clk);
    #0.1 dsp_rst_n = 1'b1;
  end

  // ==========================================================================
  // Watch
  // ==========================================================================
  // Outputs are sampled on the falling edge of their own clock. Sampling
  // starts once the data path has had its drain time after both releases.
  int   dsp_cycle = 0;
  int   hclk_cycle = 0;
  bit   watching = 1'b0;
  int   unknown_samples = 0;
  int   dsp_samples = 0;
  int   hclk_samples = 0;
  int   first_known [4] = '{-1, -1, -1, -1};
  bit   seen_valid = 1'b0;
  string names [4] = '{"sym_out_valid", "sym_out_start", "hreadyout", "hresp"};

  function automatic void sample(int index, logic value, int cycle);
    if (!$isunknown(value) && first_known[index] < 0) first_known[index] = cycle;
    if ($isunknown(value) && first_known[index] >= 0) first_known[index] = -1;
    if (watching && $isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 8) $display("unknown %s = %b at %0.3f ns", names[index], value, $realtime);
    end
  endfunction

  always @(negedge dsp_clk) begin
    if (dsp_rst_n) dsp_cycle++;
    if (watching) dsp_samples++;
    sample(0, sym_out_valid, dsp_cycle);
    sample(1, sym_out_start, dsp_cycle);
    if (sym_out_valid === 1'b1) seen_valid = 1'b1;
  end

  always @(negedge hclk) begin
    if (hresetn) hclk_cycle++;
    if (watching) hclk_samples++;
    sample(2, hreadyout, hclk_cycle);
    sample(3, hresp, hclk_cycle);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  initial begin
    wait (dsp_rst_n && hresetn);
    repeat (DATAPATH_DRAIN) @(posedge dsp_clk);
    watching = 1'b1;
    $display("four_state: watching from %0.3f ns", $realtime);

    // A read on the idle bus, then a burst of symbols with one block start
    ahb_read(12'h000);
    @(posedge dsp_clk);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      #0.1;
      sym_in_valid = 1'b1;
      sym_in_start = (cycle == 0);
      for (int word = 0; word < 16; word++) sym_in_data[32 * word +: 32] = $urandom;
      @(posedge dsp_clk);
    end
    #0.1;
    sym_in_valid = 1'b0;
    sym_in_start = 1'b0;
    repeat (WATCH_CYCLES) @(posedge dsp_clk);

    for (int index = 0; index < 4; index++) begin
      $display("FIGURE %s_known_after_release_cycles %0d", names[index], first_known[index]);
    end
    $display("FIGURE watched_dsp_clk_cycles %0d", dsp_samples);
    $display("FIGURE watched_hclk_cycles %0d", hclk_samples);
    $display("FIGURE unknown_control_samples %0d", unknown_samples);
    $display("FIGURE sym_out_valid_seen %0d", seen_valid);
    if (unknown_samples == 0 && first_known[0] >= 0 && first_known[1] >= 0 &&
        first_known[2] >= 0 && first_known[3] >= 0 && seen_valid) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
