// ============================================================================
// xpm_tracker_gate_tb.sv  Bench of the root clock gates of the tracker
// ============================================================================
// The specification (section 7, idle power) gives each partition and the
// band's dsp_clk data path one root clock gate, open while the synchronized
// reset is asserted, while a valid input or a matrix broadcast is in flight,
// during a configuration change, and for a drain time of 64 cycles after
// each of these, and closed otherwise. Whether the band's gate closes shows
// at no port: its registers hold a settled state in idle, and clocking them
// changes no output. This bench therefore watches the gates themselves. A
// monitor bound to the gate cell (ICGx2_ASAP7_75t_R, which the RTL
// instantiates through xpm_clock_gate) counts the rising edges of each
// gated clock, and the bench checks, for the band's gate and each
// partition's:
// - it passes edges during the reset, during traffic and for at least 60
//   cycles after the last valid symbol;
// - it passes none in idle, once the loop latency, the matrix broadcast and
//   the drain time have passed after the last activity;
// - sb_clear and a configuration write in idle open it again, and it closes
//   again afterwards;
// - the monitor is attached to exactly the nine gates.
// Plusargs: +seed=N (symbols), +period_ns=T (dsp_clk).
`timescale 1ns / 1ps

package xpm_gate_probe_pkg;
  // Rising edges of each gated clock, by the monitor's hierarchical name
  int unsigned edges [string];
endpackage

module xpm_gate_monitor (input logic GCLK);
  string name;
  initial begin
    name = $sformatf("%m");
    xpm_gate_probe_pkg::edges[name] = 0;
  end
  always @(posedge GCLK) xpm_gate_probe_pkg::edges[name]++;
endmodule

bind ICGx2_ASAP7_75t_R xpm_gate_monitor u_gate_monitor (.GCLK(GCLK));

module xpm_tracker_gate_tb;

  localparam int GATES         = 9;      // the band's and eight partitions'
  localparam int DRAIN_CYCLES  = 64;
  // Cycles after the last activity by which every gate has closed: the
  // longest latency from an input to a matrix broadcast (40), the drain
  // time and a margin, as in the tracker's main bench
  localparam int QUIET_CYCLES  = 40 + 64 + 8;
  localparam int IDLE_WINDOW   = 200;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;

  logic         dsp_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic         sym_in_valid = 1'b0;
  logic         sym_in_start = 1'b0;
  logic [511:0] sym_out_data;
  logic         sym_out_valid;
  logic         sym_out_start;
  logic         sb_hold = 1'b0;
  logic         sb_clear = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'd3;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [35:0]  scan_out;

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
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_enable   (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  real period_ns = 0.941;
  int  seed = 1;
  int  errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  initial forever #1.25 hclk = ~hclk;

  // Watchdog
  initial begin
    #(period_ns * 8000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Gates and their edge counts
  // ==========================================================================
  string names [GATES];   // 0: the band's gate, 1 to 8: partitions 0 to 7
  int unsigned start [GATES];

  function automatic void fail(string message);
    if (errors < 10) $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    errors++;
  endfunction

  function automatic string gate_name(int gate);
    return gate == 0 ? "band" : $sformatf("partition %0d", gate - 1);
  endfunction

  // Find each gate's monitor by its place in the hierarchy, which reads the
  // same in the RTL and in a flattened netlist
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void find_gates();
    int found [GATES];
    foreach (found[gate]) found[gate] = 0;
    foreach (xpm_gate_probe_pkg::edges[name]) begin
      int gate = -1;
      if (contains(name, "u_band_activity")) gate = 0;
      for (int p = 0; p < 8; p++)
        if (contains(name, $sformatf("u_partition_%0d", p))) gate = p + 1;
      if (gate < 0) fail($sformatf("clock gate %s is not a root gate of the specification", name));
      else begin
        names[gate] = name;
        found[gate]++;
      end
    end
    foreach (found[gate])
      if (found[gate] != 1) fail($sformatf("%0d monitors on the %s gate, expected one", found[gate], gate_name(gate)));
  endfunction

  function automatic int unsigned edges_of(int gate);
    return names[gate] == "" ? 0 : xpm_gate_probe_pkg::edges[names[gate]];
  endfunction

  // Start counting at a falling edge of dsp_clk
  task automatic window_start();
    @(negedge dsp_clk);
    foreach (start[gate]) start[gate] = edges_of(gate);
  endtask

  // Edges of each gate since window_start, read after count rising edges
  task automatic window_end(int count, output int unsigned counted [GATES]);
    repeat (count) @(negedge dsp_clk);
    foreach (counted[gate]) counted[gate] = edges_of(gate) - start[gate];
  endtask

  // Every gate closed for a whole window
  task automatic expect_closed(string context_text);
    int unsigned counted [GATES];
    window_start();
    window_end(IDLE_WINDOW, counted);
    foreach (counted[gate])
      if (counted[gate] != 0)
        fail($sformatf("%s: the %s gate passed %0d edges in %0d idle cycles", context_text,
                       gate_name(gate), counted[gate], IDLE_WINDOW));
  endtask

  // Every gate passed an edge in every one of count cycles
  task automatic expect_open(string context_text, int count);
    int unsigned counted [GATES];
    window_start();
    window_end(count, counted);
    foreach (counted[gate])
      if (counted[gate] != count)
        fail($sformatf("%s: the %s gate passed %0d edges in %0d cycles", context_text,
                       gate_name(gate), counted[gate], count));
  endtask

  // Every gate passed at least one edge in count cycles
  task automatic expect_opened(string context_text, int count);
    int unsigned counted [GATES];
    window_start();
    window_end(count, counted);
    foreach (counted[gate])
      if (counted[gate] == 0)
        fail($sformatf("%s: the %s gate passed no edge in %0d cycles", context_text,
                       gate_name(gate), count));
  endtask

  // ==========================================================================
  // Stimulus, driven at the falling edge
  // ==========================================================================
  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge dsp_clk);
      sym_in_valid = 1'b0;
      sym_in_start = 1'b0;
    end
  endtask

  // Blocks of 16 valid cycles of random symbols. With check_open, every
  // gate must pass an edge in every cycle once the first valid cycle has
  // been captured (counted from the third cycle to the last).
  task automatic traffic(int blocks, bit check_open);
    int unsigned counted;
    int          cycles = 0;
    for (int block = 0; block < blocks; block++) begin
      for (int cycle = 0; cycle < 16; cycle++) begin
        @(negedge dsp_clk);
        for (int word = 0; word < 16; word++) sym_in_data[32*word +: 32] = $urandom;
        sym_in_valid = 1'b1;
        sym_in_start = cycle == 0;
        cycles++;
        if (cycles == 3) foreach (start[gate]) start[gate] = edges_of(gate);
      end
    end
    if (check_open) begin
      foreach (start[gate]) begin
        counted = edges_of(gate) - start[gate];
        if (counted != cycles - 3)
          fail($sformatf("traffic: the %s gate passed %0d edges in %0d cycles", gate_name(gate),
                         counted, cycles - 3));
      end
    end
  endtask

  // One AHB-Lite single write, driven at the falling edge of hclk
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    do @(negedge hclk); while (!hreadyout);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    do @(negedge hclk); while (!hreadyout);
    if (hresp) fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  initial begin : stimulus
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset: the gates are open while the synchronized reset is asserted
    repeat (8) @(negedge dsp_clk);
    find_gates();
    expect_opened("during dsp_rst_n", 32);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    hresetn   = 1'b1;

    // Idle after the reset
    idle_cycles(QUIET_CYCLES + 8);
    expect_closed("idle after reset");

    // Traffic: every gate open in every cycle once the first valid cycle has
    // been captured, then the drain time after the last valid symbol
    traffic(8, 1'b1);
    idle_cycles(1);
    expect_open("drain after traffic", DRAIN_CYCLES - 4);
    idle_cycles(QUIET_CYCLES);
    expect_closed("idle after traffic");

    // sb_clear in idle opens the band's gate, and the matrix broadcast that
    // follows opens the partitions'
    @(negedge dsp_clk);
    sb_clear = 1'b1;
    @(negedge dsp_clk);
    sb_clear = 1'b0;
    expect_opened("after sb_clear", 60);
    idle_cycles(QUIET_CYCLES);
    expect_closed("idle after sb_clear");

    // A configuration change in idle (ENABLE and CONSTELLATION written)
    write_register(CTRL, 32'h0000_0011);
    expect_opened("after a configuration write", 80);
    idle_cycles(QUIET_CYCLES);
    expect_closed("idle after a configuration write");

    // Traffic again after idle
    traffic(2, 1'b0);
    idle_cycles(QUIET_CYCLES);
    expect_closed("idle after the second traffic");

    foreach (names[gate]) $display("%-12s gate %s: %0d edges", gate_name(gate), names[gate], edges_of(gate));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
