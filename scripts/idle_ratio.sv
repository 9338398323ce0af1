// ============================================================================
// idle_ratio.sv  Bench wrapper that records activity in one window
// ============================================================================

`timescale 1ns/1ps

module idle_ratio_top;

  xpm_tracker_tb tb ();

  // ==========================================================================
  // Window
  // ==========================================================================
  // The workload window opens 64 cycles after the first valid symbol, once
  // the pipeline is full and symbols leave every cycle. The idle window
  // opens 256 cycles into the idle case, well past the gates' drain time.
  // Both last 1,024 dsp_clk cycles. Activity is recorded from time zero and
  // the run ends at the window's start (+stop=start) or end (+stop=end),
  // since an activity file opened late counts the time before it as low.
  // idle_ratio.py takes the difference of the two files.
  localparam int WORKLOAD_SKIP = 64;
  localparam int IDLE_SKIP     = 256;
  localparam int WINDOW        = 1024;

  string   test;
  string   stop;
  string   activity_file;
  realtime window_start;
  int      valid_cycles = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test given");
    if (!$value$plusargs("stop=%s", stop)) $fatal(1, "no +stop given");
    if (!$value$plusargs("activity=%s", activity_file)) $fatal(1, "no +activity given");
    $dumpfile(activity_file);
    $dumpvars(0, tb.dut);

    if (test == "workload") begin
      wait (tb.first_valid_in >= 0);
      repeat (WORKLOAD_SKIP) @(posedge tb.dsp_clk);
    end else if (test == "idle") begin
      wait (tb.case_index > 0);
      repeat (IDLE_SKIP) @(posedge tb.dsp_clk);
    end else begin
      $fatal(1, "no window for test %s", test);
    end
    window_start = $realtime;

    if (stop == "end") begin
      repeat (WINDOW) begin
        @(posedge tb.dsp_clk);
        valid_cycles += tb.sym_out_valid === 1'b1;
      end
      $display("FIGURE %s_window_start_ns %0.3f", test, window_start);
      $display("FIGURE %s_window_end_ns %0.3f", test, $realtime);
      $display("FIGURE %s_window_valid_cycles %0d", test, valid_cycles);
    end
    $display("FIGURE %s_bench_errors %0d", test, tb.error_count);
    $display("IDLE RATIO WINDOW DONE");
    $finish;
  end

endmodule
