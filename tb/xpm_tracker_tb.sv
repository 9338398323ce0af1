// ============================================================================
// xpm_tracker_tb.sv  Self-checking bench of the XPM tracker
// ============================================================================

module xpm_tracker_tb;
  import xpm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int          CASE_LINES   = 4096;
  localparam int          CANDIDATES   = 8;
  localparam int          COMMANDS     = 4096;
  localparam int          HISTORY      = 128;
  localparam int          MATRICES     = 4;
  localparam int          ERROR_LIMIT  = 12;
  localparam realtime     WATCHDOG_NS  = 100_000.0;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STEP         = 12'h004;
  localparam logic [11:0] SLICER       = 12'h008;
  localparam logic [11:0] STATUS       = 12'h00C;
  localparam logic [11:0] ANGLE1       = 12'h010;
  localparam logic [11:0] ANGLE2       = 12'h014;
  localparam logic [11:0] ANGLE3       = 12'h018;
  localparam logic [11:0] ANGLE0       = 12'h01C;

  localparam logic [31:0] CTRL_RESET   = 32'h0000_0020;
  localparam logic [31:0] STEP_RESET   = 32'h1010_1010;
  localparam logic [31:0] SLICER_RESET = 32'h0000_0040;
  localparam logic [31:0] CTRL_MASK    = 32'h0000_0331;
  localparam logic [31:0] STEP_MASK    = 32'hFFFF_FFFF;
  localparam logic [31:0] SLICER_MASK  = 32'h0000_00FF;
  localparam logic [31:0] CLEAR        = 32'h0001_0000;
  localparam logic [31:0] ENABLE       = 32'h0000_0001;

  localparam logic [1:0]  IDLE         = 2'b00;
  localparam logic [1:0]  BUSY         = 2'b01;
  localparam logic [1:0]  NONSEQ       = 2'b10;
  localparam logic [1:0]  SEQ          = 2'b11;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         dsp_clk;
  logic         dsp_rst_n;
  logic [511:0] sym_in_data;
  logic         sym_in_valid;
  logic         sym_in_start;
  logic [511:0] sym_out_data;
  logic         sym_out_valid;
  logic         sym_out_start;
  logic         sb_hold;
  logic         sb_clear;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_enable;
  logic [35:0]  scan_in;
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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int    error_count = 0;
  string test_name   = "";

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) bench_fail($sformatf("%0d errors", error_count));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Times are kept in picoseconds so that the phase of hclk against dsp_clk
  // can be set exactly.
  longint dsp_period_ps  = 941;
  longint dsp_high_ps    = 470;
  longint hclk_period_ps = 2500;
  longint hclk_stretch_ps = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) dsp_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if ($value$plusargs("hclk_period_ns=%f", period_ns)) hclk_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    dsp_high_ps = dsp_period_ps / 2;
  end

  initial begin
    dsp_clk = 1'b0;
    #0.001;
    forever begin
      #((dsp_period_ps - dsp_high_ps) * 1ps) dsp_clk = 1'b1;
      #(dsp_high_ps * 1ps) dsp_clk = 1'b0;
    end
  end

  initial begin
    longint stretch;
    hclk = 1'b0;
    #0.001;
    forever begin
      stretch = hclk_stretch_ps;
      hclk_stretch_ps = 0;
      #((hclk_period_ps / 2 + stretch) * 1ps) hclk = 1'b1;
      #((hclk_period_ps - hclk_period_ps / 2) * 1ps) hclk = 1'b0;
    end
  end

  // The simulator takes $realtime inside an arithmetic expression as whole
  // time units, so the time is read into a variable first.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  // Stretch one low phase of hclk so that its next rising edge comes
  // offset_ps after a rising edge of dsp_clk
  task automatic set_hclk_phase(longint offset_ps);
    longint next_rise;
    longint phase;
    @(posedge hclk);
    next_rise = now_ps() + hclk_period_ps;
    phase = (next_rise - 1 - (dsp_period_ps - dsp_high_ps)) % dsp_period_ps;
    hclk_stretch_ps = ((offset_ps - phase) % dsp_period_ps + dsp_period_ps) % dsp_period_ps;
    @(posedge hclk);
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef enum int {COMMAND_TRANSFER, COMMAND_FOREIGN, COMMAND_IDLE, COMMAND_HRESET,
                    COMMAND_DSP_RELEASE} command_kind_t;
  typedef enum int {OWNER_NONE, OWNER_SLAVE, OWNER_FOREIGN} owner_t;
  typedef enum int {SHAPE_OKAY, SHAPE_ERROR, SHAPE_BAD} shape_t;

  typedef struct {
    command_kind_t kind;
    logic          select;
    logic [1:0]    trans;
    logic          write;
    logic [2:0]    size;
    logic [11:0]   address;
    logic [31:0]   wdata;
    int            count;
  } command_t;

  typedef struct {
    bit            done;
    int            cycles;
    int            waits;
    logic [31:0]   ready_trace;
    logic [31:0]   resp_trace;
    logic [31:0]   rdata;
    shape_t        shape;
    longint        finished;
  } result_t;

  // The frequency term f cannot be read. It is 0 after a clear, dsp_rst_n
  // or a change of the block length, and only updates with a nonzero step
  // mu0 change it, which the bench runs under its model, so the model's f is
  // carried to the next one.
  longint      known_frequency = 0;
  int          written_block   = 16;

  command_t    commands [COMMANDS];
  result_t     results  [COMMANDS];
  int          command_tail  = 0;
  int          command_head  = 0;
  int          address_id    = -1;
  int          data_id       = -1;
  owner_t      data_owner    = OWNER_NONE;
  int          idle_left     = 0;
  int          reset_left    = 0;
  int          reset_id      = -1;
  int          foreign_left  = 0;
  bit          bus_noise     = 1'b0;
  int          cycles_since_hreset = 0;
  // hclk rising edges so far, and the edge of the last release of a reset
  longint      hclk_edge     = 0;
  longint      release_edge  = 0;
  bit          sample_ready  = 1'b1;
  bit          sample_resp   = 1'b0;
  logic [31:0] sample_rdata  = '0;

  assign hready = (data_owner == OWNER_FOREIGN) ? (foreign_left == 0) :
                  (data_owner == OWNER_SLAVE)   ? hreadyout : 1'b1;

  function automatic bit is_read_transfer(int id);
    command_t command;
    if (id < 0) return 1'b0;
    command = commands[id % COMMANDS];
    return command.select && command.trans[1] && !command.write;
  endfunction

  function automatic void record_data_cycle();
    int slot = data_id % COMMANDS;
    if (results[slot].cycles < 32) begin
      results[slot].ready_trace[results[slot].cycles] = sample_ready;
      results[slot].resp_trace[results[slot].cycles]  = sample_resp;
    end
    results[slot].cycles++;
    if (!sample_ready) results[slot].waits++;
    if (results[slot].cycles == 200) bench_fail($sformatf("%s held for 200 cycles", describe(data_id)));
    if (sample_ready) begin
      results[slot].rdata = sample_rdata;
      results[slot].finished = hclk_edge;
      if (results[slot].resp_trace == '0)
        results[slot].shape = SHAPE_OKAY;
      else if (results[slot].cycles == 2 && results[slot].ready_trace[1:0] == 2'b10 &&
               results[slot].resp_trace[1:0] == 2'b11)
        results[slot].shape = SHAPE_ERROR;
      else
        results[slot].shape = SHAPE_BAD;
      results[slot].done = 1'b1;
      if (results[slot].shape == SHAPE_OKAY && commands[slot].write && commands[slot].trans[1] &&
          commands[slot].address <= SLICER)
        note_activity(dsp_cycle + CROSSING_CYCLES);
      if (results[slot].shape == SHAPE_OKAY && commands[slot].write && commands[slot].trans[1] &&
          commands[slot].address == CTRL)
        written_ctrl(commands[slot].wdata);
    end
  endfunction

  function automatic void written_ctrl(logic [31:0] ctrl);
    if (ctrl[16] || block_cycles(ctrl) != written_block) known_frequency = 0;
    written_block = block_cycles(ctrl);
  endfunction

  // Transfers change at the falling edge of hclk, and the slave's outputs
  // are sampled 1 ps later, which is the value the next rising edge sees.
  always @(negedge hclk) begin : ahb_engine
    command_t command;

    // Rising edge just passed
    hclk_edge++;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        hresetn = 1'b1;
        release_edge = hclk_edge;
        results[reset_id % COMMANDS].done = 1'b1;
      end
    end else begin
      if (data_owner == OWNER_SLAVE && data_id >= 0) record_data_cycle();
      if (data_owner == OWNER_FOREIGN && foreign_left > 0) foreign_left--;
      else if (data_owner != OWNER_NONE && sample_ready) begin
        data_owner = OWNER_NONE;
        data_id    = -1;
      end
      if (address_id >= 0 && sample_ready) begin
        command = commands[address_id % COMMANDS];
        data_id = address_id;
        address_id = -1;
        if (command.select) data_owner = OWNER_SLAVE;
        else begin
          data_owner = OWNER_FOREIGN;
          foreign_left = command.count;
          results[data_id % COMMANDS].done = 1'b1;
        end
      end
    end

    // Next address phase. A release of dsp_rst_n falls through to the
    // command behind it, which then meets the first rising edge of hclk.
    if (reset_left == 0 && address_id < 0) begin
      if (idle_left > 0) idle_left--;
      else if (command_head < command_tail) begin
        command = commands[command_head % COMMANDS];
        if (command.kind == COMMAND_DSP_RELEASE) begin
          dsp_rst_n = 1'b1;
          release_edge = hclk_edge;
          results[command_head % COMMANDS].done = 1'b1;
          command_head++;
          if (command_head < command_tail) command = commands[command_head % COMMANDS];
          else command.kind = COMMAND_IDLE;
        end
        if (command_head < command_tail) case (command.kind)
          COMMAND_IDLE: begin
            idle_left = command.count - 1;
            results[command_head % COMMANDS].done = 1'b1;
            command_head++;
          end
          COMMAND_HRESET: begin
            if (data_owner == OWNER_NONE) begin
              hresetn = 1'b0;
              written_ctrl(CTRL_RESET);
              reset_left = command.count;
              reset_id = command_head;
              command_head++;
            end
          end
          default: begin
            address_id = command_head;
            command_head++;
          end
        endcase
      end
    end

    // Drive
    if (address_id >= 0) begin
      command = commands[address_id % COMMANDS];
      hsel   = command.select;
      haddr  = command.address;
      htrans = command.trans;
      hwrite = command.write;
      hsize  = command.size;
      if (bus_noise) begin
        hburst = 3'($urandom);
        hprot  = 4'($urandom);
      end
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      if (bus_noise) begin
        haddr  = 12'($urandom);
        hwrite = 1'($urandom);
        hsize  = 3'($urandom);
      end
    end
    if (data_owner == OWNER_SLAVE && commands[data_id % COMMANDS].write)
      hwdata = commands[data_id % COMMANDS].wdata;
    else if (bus_noise)
      hwdata = $urandom;

    // Sample
    #0.001;
    sample_ready = hready;
    sample_resp  = hresp;
    sample_rdata = hrdata;
    if (hresetn && hrdata !== 32'h0 && !(data_owner == OWNER_SLAVE && is_read_transfer(data_id) && hreadyout))
      check(1'b0, $sformatf("hrdata %h outside the last cycle of a read data phase", hrdata));

    // Outside its data phases the slave shows ready and OKAY, once its
    // register file is out of reset
    if (!hresetn) cycles_since_hreset = 0;
    else if (cycles_since_hreset < 8) cycles_since_hreset++;
    if (cycles_since_hreset > 4 && data_owner != OWNER_SLAVE && (hreadyout !== 1'b1 || hresp !== 1'b0))
      check(1'b0, $sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  function automatic int push(command_t command);
    int id = command_tail;
    if (command_tail - command_head >= COMMANDS - 8) bench_fail("AHB command queue full");
    commands[id % COMMANDS] = command;
    results[id % COMMANDS]  = '{done: 1'b0, cycles: 0, waits: 0, ready_trace: '0, resp_trace: '0,
                                rdata: '0, shape: SHAPE_BAD, finished: 0};
    command_tail++;
    return id;
  endfunction

  function automatic command_t transfer(logic write, logic [11:0] address, logic [31:0] wdata = '0,
                                        logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                                        logic select = 1'b1);
    return '{kind: COMMAND_TRANSFER, select: select, trans: trans, write: write, size: size,
             address: address, wdata: wdata, count: 0};
  endfunction

  function automatic int push_write(logic [11:0] address, logic [31:0] data);
    return push(transfer(1'b1, address, data));
  endfunction

  function automatic int push_read(logic [11:0] address);
    return push(transfer(1'b0, address));
  endfunction

  function automatic int push_idle(int count);
    return push('{kind: COMMAND_IDLE, select: 1'b0, trans: IDLE, write: 1'b0, size: 3'd2,
                  address: '0, wdata: '0, count: count});
  endfunction

  function automatic int push_foreign(int waits);
    return push('{kind: COMMAND_FOREIGN, select: 1'b0, trans: NONSEQ, write: 1'b1, size: 3'd2,
                  address: 12'h400, wdata: 32'hFFFF_FFFF, count: waits});
  endfunction

  function automatic int push_dsp_release();
    return push('{kind: COMMAND_DSP_RELEASE, select: 1'b0, trans: IDLE, write: 1'b0, size: 3'd2,
                  address: '0, wdata: '0, count: 0});
  endfunction

  function automatic int push_hreset(int count);
    return push('{kind: COMMAND_HRESET, select: 1'b0, trans: IDLE, write: 1'b0, size: 3'd2,
                  address: '0, wdata: '0, count: count});
  endfunction

  task automatic wait_done(int id);
    while (!results[id % COMMANDS].done) @(posedge hclk);
  endtask

  task automatic ahb_drain();
    while (command_head < command_tail || address_id >= 0 || data_owner != OWNER_NONE ||
           idle_left > 0 || reset_left > 0)
      @(posedge hclk);
  endtask

  function automatic result_t result(int id);
    return results[id % COMMANDS];
  endfunction

  function automatic string describe(int id);
    command_t command = commands[id % COMMANDS];
    return $sformatf("%s of %h (size %0d, htrans %0d, hsel %0d)", command.write ? "write" : "read",
                     command.address, command.size, command.trans, command.select);
  endfunction

  function automatic void expect_okay(int id, int max_waits = 0);
    result_t outcome = result(id);
    check(outcome.shape == SHAPE_OKAY, $sformatf("%s: OKAY expected", describe(id)));
    check(outcome.waits <= max_waits,
          $sformatf("%s: %0d wait states, at most %0d expected", describe(id), outcome.waits, max_waits));
  endfunction

  function automatic void expect_error(int id);
    check(result(id).shape == SHAPE_ERROR,
          $sformatf("%s: two-cycle ERROR expected (ready %b, resp %b over %0d cycles)", describe(id),
                    result(id).ready_trace[3:0], result(id).resp_trace[3:0], result(id).cycles));
  endfunction

  // A configuration write may meet a transfer in flight, which takes about
  // ten hclk cycles.
  localparam int CONFIG_WAITS = 16;

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int id = push_write(address, data);
    wait_done(id);
    expect_okay(id, address <= SLICER ? CONFIG_WAITS : 0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int id = push_read(address);
    wait_done(id);
    expect_okay(id);
    data = result(id).rdata;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string context_text);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", context_text,
                                        address, value, expected));
  endtask

  task automatic write_configuration(logic [31:0] ctrl, logic [31:0] step, logic [31:0] slicer);
    write_register(CTRL, ctrl);
    write_register(STEP, step);
    write_register(SLICER, slicer);
  endtask

  task automatic expect_configuration(logic [31:0] ctrl, logic [31:0] step, logic [31:0] slicer,
                                      string context_text);
    expect_register(CTRL, ctrl & CTRL_MASK, context_text);
    expect_register(STEP, step & STEP_MASK, context_text);
    expect_register(SLICER, slicer & SLICER_MASK, context_text);
  endtask

  // Four reads back to back, one snapshot
  task automatic read_angles(output angles_t angles);
    logic [11:0] addresses [4] = '{ANGLE1, ANGLE2, ANGLE3, ANGLE0};
    logic [31:0] values    [4];
    int          first = push_read(addresses[0]);
    for (int k = 1; k < 4; k++) void'(push_read(addresses[k]));
    wait_done(first + 3);
    foreach (values[k]) begin
      expect_okay(first + k);
      values[k] = result(first + k).rdata;
      check(values[k][31:16] === {16{values[k][15]}},
            $sformatf("register %h reads %h, not sign-extended", addresses[k], values[k]));
    end
    angles = {values[0][15:0], values[1][15:0], values[2][15:0], values[3][15:0]};
  endtask

  task automatic expect_angles(angles_t expected, string context_text);
    angles_t angles;
    read_angles(angles);
    check(angles === expected, $sformatf("%s: angles %h, expected %h (theta1, theta2, theta3, theta0)",
                                         context_text, angles, expected));
  endtask

  task automatic current_matrix(output logic [47:0] matrix);
    angles_t angles;
    read_angles(angles);
    matrix = jones_matrix(angles.theta1, angles.theta2, angles.theta3);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam int DSP_RESET_CYCLES  = 64;
  localparam int HCLK_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES     = 150;
  localparam int RELEASE_CYCLES    = 66;
  // dsp_clk cycles after a release of dsp_rst_n alone in which no resent
  // bundle can have been loaded (two hclk periods, less the first cycle)
  localparam int RESEND_CYCLES     = 4;

  // Asserted a quarter cycle after the call, away from the clock edge that
  // the caller has just waited for
  task automatic dsp_reset_pulse(int cycles);
    #((dsp_period_ps / 4) * 1ps);
    dsp_rst_n = 1'b0;
    repeat (cycles) @(posedge dsp_clk);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
  endtask

  task automatic hreset_pulse(int cycles);
    int id = push_hreset(cycles);
    wait_done(id);
  endtask

  task automatic reset_both(int dsp_length = DSP_RESET_CYCLES + 6,
                            int hclk_length = HCLK_RESET_CYCLES + 4);
    stop_stream(1'b0);
    fork
      hreset_pulse(hclk_length);
      begin
        @(negedge dsp_clk);
        dsp_reset_pulse(dsp_length);
      end
    join
  endtask

  // ==========================================================================
  // Symbol stream: drive and check at the falling edge of dsp_clk
  // ==========================================================================
  // Line n of a case is driven before rising edge n and the outputs sampled
  // at the same falling edge are those of cycle n.
  typedef enum int {DSP_STREAM, DSP_CASE, DSP_SCRIPT} dsp_mode_t;

  dsp_mode_t    dsp_mode        = DSP_STREAM;
  longint       dsp_cycle       = 0;

  // Generated traffic
  bit           stream_on       = 1'b0;
  bit           stop_request    = 1'b0;
  int           valid_percent   = 100;
  int           start_percent   = 0;
  int           stream_block    = 16;
  int           stream_position = 0;
  bit           hold_level      = 1'b0;
  bit           clear_request   = 1'b0;
  int           hold_percent    = 0;
  int           clear_percent   = 0;

  // One symbol on every lane for a whole block gives the largest gradients,
  // which saturate the step
  bit           repeat_symbols  = 1'b0;
  logic [31:0]  block_symbol    = '0;

  // Between streams the symbol inputs carry noise with sym_in_valid low,
  // which the input registers take and the gated logic must not
  bit           idle_noise      = 1'b1;

  // Checking against the input history
  bit           check_on        = 1'b0;
  int           check_latency   = 40;
  longint       check_from      = 0;
  longint       discard_from    = 0;
  // Symbols from discard_from up to discarded_until must be discarded
  longint       discarded_until = 0;
  longint       first_taken     = -1;
  logic [47:0]  check_matrices [MATRICES];
  int           matrix_count    = 1;
  int           matrix_index    = 0;
  longint       checked_outputs = 0;
  bit           history_valid [HISTORY];
  bit           history_start [HISTORY];
  logic [511:0] history_data  [HISTORY];

  // Checking against the bench's own cycle model
  tracker_model model;
  bit           model_on        = 1'b0;
  int           model_errors    = 0;

  // Latency change
  localparam int RESTART_NONE   = 0;
  localparam int RESTART_ARMED  = 1;
  localparam int RESTART_GAP    = 2;
  localparam int RESTART_DONE   = 3;
  int           restart_phase   = RESTART_NONE;
  int           restart_latency = 40;
  longint       restart_armed   = 0;
  longint       restart_gap     = 0;

  function automatic logic [511:0] random_symbols();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32*word +: 32] = $urandom;
    return data;
  endfunction

  function automatic int first_lane_difference(logic [511:0] got, logic [511:0] expected);
    for (int lane = 0; lane < LANES; lane++)
      if (got[32*lane +: 32] !== expected[32*lane +: 32]) return lane;
    return 0;
  endfunction

  function automatic void stream_check();
    longint source = dsp_cycle - check_latency;
    int     slot;
    bit     expect_valid;
    bit     expect_start;
    bit     matched;

    // Latency change in progress
    if (restart_phase == RESTART_ARMED) begin
      if (dsp_cycle - restart_armed > 400) begin
        check(1'b0, "BLOCK_LENGTH change did not restart the output stream");
        restart_phase = RESTART_NONE;
      end
      slot = int'(source % HISTORY);
      if (source >= check_from && history_valid[slot] && !sym_out_valid) begin
        restart_phase = RESTART_GAP;
        restart_gap = dsp_cycle;
      end
    end
    if (restart_phase == RESTART_GAP) begin
      if (!sym_out_valid) begin
        check(!sym_out_start, "sym_out_start high while sym_out_valid is low");
        if (dsp_cycle - restart_gap > restart_latency + 64) begin
          check(1'b0, "output stream did not resume after a BLOCK_LENGTH change");
          restart_phase = RESTART_NONE;
        end
        return;
      end
      check(dsp_cycle - restart_gap >= restart_latency,
            $sformatf("sym_out_valid low for %0d cycles after a BLOCK_LENGTH change, at least %0d expected",
                      dsp_cycle - restart_gap, restart_latency));
      check_latency = restart_latency;
      check_from = dsp_cycle - restart_latency;
      restart_phase = RESTART_DONE;
    end

    // Symbols from discard_from up to check_from may be discarded, but
    // leave unchanged when they leave
    source = dsp_cycle - check_latency;
    slot = int'(source % HISTORY);
    if (sym_out_valid === 1'b1 && first_taken < 0 && source >= discard_from) first_taken = source - discard_from;
    if (sym_out_valid === 1'b1 && source >= discard_from && source < discarded_until && history_valid[slot]) begin
      check(1'b0, $sformatf("cycle %0d: symbols sent %0d cycles into the stream left, before the bundle resent after dsp_rst_n can have been loaded",
                            dsp_cycle, source - discard_from));
      return;
    end
    expect_valid = source >= check_from && history_valid[slot];
    if (sym_out_valid === 1'b1 && source >= discard_from && source < check_from && history_valid[slot])
      expect_valid = 1'b1;
    expect_start = expect_valid && history_start[slot];
    if (sym_out_valid !== expect_valid || sym_out_start !== expect_start) begin
      check(1'b0, $sformatf("cycle %0d: sym_out_valid %b start %b, expected %b %b (latency %0d)",
                            dsp_cycle, sym_out_valid, sym_out_start, expect_valid, expect_start,
                            check_latency));
      return;
    end
    if (!expect_valid) return;

    matched = 1'b0;
    for (int index = matrix_index; index < matrix_count && !matched; index++) begin
      if (sym_out_data === rotate_cycle(history_data[slot], check_matrices[index])) begin
        matched = 1'b1;
        matrix_index = index;
      end
    end
    if (!matched) begin
      logic [511:0] expected = rotate_cycle(history_data[slot], check_matrices[matrix_index]);
      int lane = first_lane_difference(sym_out_data, expected);
      check(1'b0, $sformatf("cycle %0d: lane %0d out %h, expected %h from input cycle %0d (matrix %0d of %0d)",
                            dsp_cycle, lane, sym_out_data[32*lane +: 32], expected[32*lane +: 32],
                            source, matrix_index, matrix_count));
    end
    checked_outputs++;
  endfunction

  function automatic void stream_drive();
    logic         valid = 1'b0;
    logic         start = 1'b0;
    logic [511:0] data  = '0;
    int           slot  = int'(dsp_cycle % HISTORY);
    if (stop_request && stream_position == 0) begin
      stream_on    = 1'b0;
      stop_request = 1'b0;
    end
    if (stream_on) begin
      valid = $urandom_range(99) < valid_percent;
      if (valid) begin
        start = stream_position == 0 || $urandom_range(99) < start_percent;
        if (start) begin
          stream_position = 0;
          block_symbol = $urandom;
        end
        stream_position = (stream_position + 1) % stream_block;
      end
      data = repeat_symbols ? {LANES{block_symbol}} : random_symbols();
    end else if (idle_noise) begin
      start = 1'($urandom);
      data  = random_symbols();
    end
    sym_in_valid = valid;
    sym_in_start = start;
    sym_in_data  = data;
    sb_hold      = hold_level || (stream_on && $urandom_range(99) < hold_percent);
    sb_clear     = clear_request || (stream_on && $urandom_range(99) < clear_percent);
    clear_request = 1'b0;
    history_valid[slot] = valid;
    history_start[slot] = valid && start;
    history_data[slot]  = data;
  endfunction

  // --------------------------------------------------------------------------
  // Case vectors
  // --------------------------------------------------------------------------
  logic [519:0] stimulus_lines [CASE_LINES];
  logic [519:0] expected_lines [CANDIDATES][CASE_LINES];
  logic [35:0]  case_values    [16];
  angles_t      case_start_angles;
  angles_t      case_end_angles;
  string        case_name       = "";
  int           case_cycles     = 0;
  int           case_index      = 0;
  int           candidate_count = 1;
  int           mismatches      [CANDIDATES];
  int           first_valid_in  = -1;
  int           first_valid_out = -1;
  int           last_valid_in   = -1;
  int           last_valid_out  = -1;
  int           valid_outputs   = 0;
  realtime      case_start_ns   = 0.0;
  realtime      case_end_ns     = 0.0;
  realtime      traffic_start_ns = 0.0;
  realtime      traffic_end_ns  = 0.0;

  function automatic bit line_matches(logic [519:0] expected);
    if (sym_out_valid !== expected[512] || sym_out_start !== expected[513]) return 1'b0;
    return !expected[512] || sym_out_data === expected[511:0];
  endfunction

  function automatic void case_cycle();
    logic [519:0] line = stimulus_lines[case_index];
    port_word_t   modelled;
    if (case_index == 0) case_start_ns = $realtime;

    // The bench's model must agree with the vectors
    modelled = model.step(line[512], line[513], line[511:0], line[514], line[515]);
    if (modelled != {expected_lines[0][case_index][512], expected_lines[0][case_index][513],
                     expected_lines[0][case_index][511:0]}) begin
      model_errors++;
      if (model_errors == 1)
        check(1'b0, $sformatf("the bench's model differs from %s/expected.hex in cycle %0d", case_name, case_index));
    end

    // Outputs of this cycle
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      if (!line_matches(expected_lines[candidate][case_index])) begin
        mismatches[candidate]++;
        if (candidate == 0 && mismatches[0] <= 6) begin
          logic [519:0] expected = expected_lines[0][case_index];
          int lane = first_lane_difference(sym_out_data, expected[511:0]);
          check(1'b0, $sformatf("case %s cycle %0d: expected valid %b start %b lane %0d %h, got %b %b %h",
                                case_name, case_index, expected[512], expected[513], lane,
                                expected[32*lane +: 32], sym_out_valid, sym_out_start,
                                sym_out_data[32*lane +: 32]));
        end
      end
    end
    if (sym_out_valid === 1'b1) begin
      if (first_valid_out < 0) first_valid_out = case_index;
      last_valid_out = case_index;
      valid_outputs++;
    end

    // Inputs of this cycle
    if (line[512]) begin
      if (first_valid_in < 0) begin
        first_valid_in = case_index;
        traffic_start_ns = $realtime;
      end
      last_valid_in = case_index;
      traffic_end_ns = $realtime;
    end
    sb_clear     = line[515];
    sb_hold      = line[514];
    sym_in_start = line[513];
    sym_in_valid = line[512];
    sym_in_data  = line[511:0];
    case_index++;
    if (case_index == case_cycles) begin
      case_end_ns = $realtime;
      dsp_mode = DSP_STREAM;
    end
  endfunction

  function automatic void model_check();
    port_word_t expected = model.step(sym_in_valid, sym_in_start, sym_in_data, sb_hold, sb_clear);
    if (expected.valid) checked_outputs++;
    if (sym_out_valid === expected.valid && sym_out_start === expected.start &&
        (!expected.valid || sym_out_data === expected.data))
      return;
    model_errors++;
    if (model_errors <= 6) begin
      int lane = first_lane_difference(sym_out_data, expected.data);
      check(1'b0, $sformatf("cycle %0d: valid %b start %b lane %0d %h, the model gives %b %b %h",
                            model.cycle - 1, sym_out_valid, sym_out_start, lane, sym_out_data[32*lane +: 32],
                            expected.valid, expected.start, expected.data[32*lane +: 32]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Root clock gates in idle
  // --------------------------------------------------------------------------
  // Every root gate closes a drain time after the last valid symbol, matrix
  // broadcast, clear, reset or configuration change, and the gated output
  // registers then hold sym_out_data. The bound adds the longest latency,
  // the drain time and a margin, and a configuration write counts from the
  // end of its crossing.
  localparam int QUIET_CYCLES    = 40 + 64 + 8;
  localparam int CROSSING_CYCLES = 48;

  longint       last_activity  = 0;
  logic [511:0] last_output    = '0;
  int           output_changes = 0;

  function automatic void note_activity(longint cycle);
    if (cycle > last_activity) last_activity = cycle;
  endfunction

  function automatic void quiet_check();
    if (sym_in_valid || sb_clear) note_activity(dsp_cycle);
    if (!dsp_rst_n) note_activity(dsp_cycle + 64);
    if (!hresetn) note_activity(dsp_cycle + CROSSING_CYCLES);
    if (sym_out_data !== last_output) begin
      output_changes++;
      check(dsp_cycle <= last_activity + QUIET_CYCLES,
            $sformatf("cycle %0d: sym_out_data changed %0d cycles after the last activity, past the drain time of the root clock gates",
                      dsp_cycle, dsp_cycle - last_activity));
    end
    last_output = sym_out_data;
  endfunction

  // --------------------------------------------------------------------------
  // Scripted input around a change of BLOCK_LENGTH
  // --------------------------------------------------------------------------
  // Input cycle k of the script is driven at the falling edge script_base + k
  // and captured at the next rising edge. Cycles 0 to script_old_end - 1
  // carry blocks of 4, and a burst of SCRIPT_BURST valid cycles starts at
  // script_burst with sym_in_start in its first cycle alone. A delay line
  // cleared at rising edge X + 1 shows sym_out_valid low first at the falling
  // edge of script cycle X + 2, which script_fall records.
  localparam int SCRIPT_BURST = 40;

  longint script_base     = 0;
  int     script_old_end  = 0;
  int     script_burst    = -1;
  int     script_fall     = -1;
  bit     script_seen     = 1'b0;
  // A second script: every cycle from 0 to script_pair + PAIR_END - 1 valid,
  // with sym_in_start at script_pair and at script_pair + 2 alone (-1: off)
  int     script_pair     = -1;
  localparam int PAIR_END = 50;

  function automatic void script_cycle();
    int k = int'(dsp_cycle - script_base);
    bit valid;
    bit start;
    if (sym_out_valid === 1'b1) script_seen = 1'b1;
    else if (script_seen && script_fall < 0) script_fall = k;
    valid = (k >= 0 && k < script_old_end) ||
            (script_burst >= 0 && k >= script_burst && k < script_burst + SCRIPT_BURST);
    if (k >= 0 && k < script_old_end) start = k % 4 == 0;
    else if (valid) start = k == script_burst;
    else start = 1'($urandom);
    if (script_pair >= 0) begin
      valid = k >= 0 && k < script_pair + PAIR_END;
      start = valid ? k == script_pair || k == script_pair + 2 : 1'($urandom);
    end
    sym_in_valid = valid;
    sym_in_start = start;
    sym_in_data  = random_symbols();
    sb_hold      = 1'b0;
    sb_clear     = 1'b0;
  endfunction

  always @(negedge dsp_clk) begin : dsp_engine
    if (!dsp_rst_n || sb_clear) known_frequency = 0;
    if (dsp_mode == DSP_CASE) case_cycle();
    else if (dsp_mode == DSP_SCRIPT) script_cycle();
    else begin
      if (check_on && !model_on) stream_check();
      stream_drive();
      if (model_on) model_check();
    end
    quiet_check();
    dsp_cycle++;
  end

  // --------------------------------------------------------------------------
  // Stream control acts just after a rising edge of dsp_clk, so the engine
  // takes each change at the next falling edge
  // --------------------------------------------------------------------------
  function automatic int block_cycles(logic [31:0] ctrl);
    case (ctrl[5:4])
      2'd0:    return 4;
      2'd1:    return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int io_latency(logic [31:0] ctrl);
    return block_cycles(ctrl) + 24;
  endfunction

  task automatic start_stream(int latency, logic [47:0] matrix, int block = 16, bit checked = 1'b1);
    @(posedge dsp_clk);
    stream_block      = block;
    stream_position   = 0;
    stream_on         = 1'b1;
    stop_request      = 1'b0;
    check_latency     = latency;
    check_from        = dsp_cycle;
    discard_from      = dsp_cycle;
    discarded_until   = 0;
    first_taken       = -1;
    check_matrices[0] = matrix;
    matrix_count      = 1;
    matrix_index      = 0;
    restart_phase     = RESTART_NONE;
    checked_outputs   = 0;
    check_on          = checked;
  endtask

  // The stream may switch once to the next matrix, at a cycle boundary
  task automatic allow_matrix(logic [47:0] matrix);
    @(posedge dsp_clk);
    if (matrix_count == MATRICES) bench_fail("matrix list full");
    check_matrices[matrix_count] = matrix;
    matrix_count++;
  endtask

  task automatic expect_restart(int latency);
    @(posedge dsp_clk);
    restart_phase   = RESTART_ARMED;
    restart_latency = latency;
    restart_armed   = dsp_cycle;
  endtask

  // Traffic normally ends after a whole block, so that no block is dropped
  task automatic stop_stream(bit whole_blocks = 1'b1);
    @(posedge dsp_clk);
    if (whole_blocks) begin
      stop_request = stream_on;
      while (stream_on) @(posedge dsp_clk);
    end else begin
      stream_on    = 1'b0;
      stop_request = 1'b0;
    end
  endtask

  // Let the pipeline drain under check, then stop checking
  task automatic end_stream();
    stop_stream();
    dsp_cycles(check_latency + 8);
    check_on = 1'b0;
    check(checked_outputs > 0, "no output of the stream was checked");
    check(restart_phase == RESTART_NONE || restart_phase == RESTART_DONE, "BLOCK_LENGTH restart not seen");
    restart_phase = RESTART_NONE;
  endtask

  task automatic pulse_sb_clear();
    @(posedge dsp_clk);
    clear_request = 1'b1;
  endtask

  // Traffic checked against the bench's model, which starts from the
  // registers, angles and counts of the settled design
  task automatic start_model_stream(int block);
    logic [31:0] ctrl, step, slicer, status;
    angles_t     angles;
    read_register(CTRL, ctrl);
    read_register(STEP, step);
    read_register(SLICER, slicer);
    read_register(STATUS, status);
    read_angles(angles);
    @(posedge dsp_clk);
    model = new(21, xpm_pkg::EST_LANES, angles, status);
    model.write_registers(ctrl, step, slicer);
    model.frequency = known_frequency;
    model_errors    = 0;
    checked_outputs = 0;
    stream_block    = block;
    stream_position = 0;
    stream_on       = 1'b1;
    stop_request    = 1'b0;
    check_on        = 1'b0;
    model_on        = 1'b1;
  endtask

  task automatic end_model_stream(string context_text);
    angles_t final_angles;
    stop_stream();
    hold_percent  = 0;
    clear_percent = 0;
    dsp_cycles(model.io_latency() + 16);
    model_on = 1'b0;
    check(checked_outputs > 0, $sformatf("%s: no output was checked", context_text));
    final_angles = model.current_angles();
    known_frequency = model.frequency;
    dsp_cycles(SETTLE_CYCLES / 2);
    expect_angles(final_angles, context_text);
    expect_register(STATUS, model.status(), context_text);
  endtask

  // Traffic that moves the angles, normally checked against the model. The
  // model reads ANGLE1, so a run that tests the copies of ANGLE2, ANGLE3 and
  // ANGLE0 uses unchecked traffic.
  task automatic traffic(int cycles, int block, bit checked = 1'b1);
    dsp_cycles(SETTLE_CYCLES / 2);
    if (checked) begin
      start_model_stream(block);
      dsp_cycles(cycles);
      end_model_stream("traffic");
    end else begin
      start_stream(40, IDENTITY, block, 1'b0);
      dsp_cycles(cycles);
      stop_stream();
      dsp_cycles(SETTLE_CYCLES / 2);
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  function automatic void require_file(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) bench_fail($sformatf("cannot open %s", path));
    $fclose(descriptor);
  endfunction

  // Lines are 516 bits wide, so the top four bits of a word stay 0 where
  // a line was read and 1 past the end of the file.
  logic [519:0] file_lines [CASE_LINES];

  function automatic void read_lines(string path, int count);
    require_file(path);
    foreach (file_lines[k]) file_lines[k] = '1;
    $readmemh(path, file_lines);
    if (file_lines[count - 1][519:516] !== 4'h0 || file_lines[count][519:516] !== 4'hF)
      bench_fail($sformatf("%s does not hold %0d lines", path, count));
  endfunction

  function automatic void load_case(string name, bit sweep);
    string directory = {"tests/cases/", name, "/"};
    string path;
    case_name = name;
    candidate_count = sweep ? CANDIDATES : 1;

    path = {directory, "case.hex"};
    require_file(path);
    foreach (case_values[k]) case_values[k] = '1;
    $readmemh(path, case_values);
    if (case_values[14][35:32] !== 4'h0 || case_values[15][35:32] !== 4'hF)
      bench_fail($sformatf("%s does not hold 15 values", path));
    case_start_angles = {case_values[4][15:0], case_values[5][15:0], case_values[6][15:0], case_values[7][15:0]};
    case_end_angles   = {case_values[9][15:0], case_values[10][15:0], case_values[11][15:0], case_values[12][15:0]};
    case_cycles = int'(case_values[3][31:0]);
    if (case_cycles < 1 || case_cycles >= CASE_LINES)
      bench_fail($sformatf("%s: %0d cycles, the bench holds at most %0d", path, case_cycles, CASE_LINES - 1));

    read_lines({directory, "stimulus.hex"}, case_cycles);
    stimulus_lines = file_lines;

    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      read_lines(candidate == 0 ? {directory, "expected.hex"}
                                : $sformatf("%sexpected_ll%0d.hex", directory, 17 + candidate), case_cycles);
      expected_lines[candidate] = file_lines;
    end
  endfunction

  function automatic logic [31:0] case_ctrl();   return case_values[0][31:0]; endfunction
  function automatic logic [31:0] case_step();   return case_values[1][31:0]; endfunction
  function automatic logic [31:0] case_slicer(); return case_values[2][31:0]; endfunction

  function automatic longint case_frequency(bit at_end);
    return longint'($signed(case_values[at_end ? 13 : 8][31:0]));
  endfunction

  task automatic play_case(logic [31:0] ctrl);
    model = new(21, xpm_pkg::EST_LANES, case_start_angles, 32'h0);
    model.write_registers(ctrl, case_step(), case_slicer());
    model.frequency = case_frequency(1'b0);
    model_errors = 0;
    @(posedge dsp_clk);
    foreach (mismatches[k]) mismatches[k] = 0;
    first_valid_in  = -1;
    first_valid_out = -1;
    last_valid_in   = -1;
    last_valid_out  = -1;
    valid_outputs   = 0;
    case_index      = 0;
    check_on        = 1'b0;
    dsp_mode        = DSP_CASE;
    while (dsp_mode == DSP_CASE) @(posedge dsp_clk);
    check(mismatches[0] == 0, $sformatf("case %s: %0d cycles differ from expected.hex", case_name,
                                        mismatches[0]));
    check(model.current_angles() == case_end_angles && model.frequency == case_frequency(1'b1),
          $sformatf("the bench's model ends %s with angles %h and f %0d, case.hex with %h and %0d", case_name,
                    model.current_angles(), model.frequency, case_end_angles, case_frequency(1'b1)));
    known_frequency = case_frequency(1'b1);
  endtask

  task automatic expect_case_start(string context_text);
    expect_angles(case_start_angles, {context_text, " before the case"});
  endtask

  task automatic expect_case_end(string context_text);
    dsp_cycles(SETTLE_CYCLES / 2);
    expect_angles(case_end_angles, {context_text, " at the end of the case"});
    expect_register(STATUS, case_values[14][31:0], {context_text, " at the end of the case"});
  endtask

  // Reset, program, play and check one case
  task automatic run_case(string name, bit sweep = 1'b0, logic [31:0] ctrl_codes = '0);
    logic [31:0] ctrl;
    load_case(name, sweep);
    ctrl = case_ctrl() | ctrl_codes;
    $display("case %s: %0d cycles, CTRL %h STEP %h SLICER %h", name, case_cycles, ctrl, case_step(),
             case_slicer());
    reset_both();
    write_configuration(ctrl, case_step(), case_slicer());
    dsp_cycles(SETTLE_CYCLES);
    expect_case_start(name);
    play_case(ctrl);
    expect_case_end(name);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    int matching = 0;
    int loop_latency = 0;
    run_case("workload", 1'b1);

    for (int candidate = 1; candidate < CANDIDATES; candidate++) begin
      if (mismatches[candidate] == 0) begin
        matching++;
        loop_latency = 17 + candidate;
      end
    end
    check(matching == 1, $sformatf("%0d of the loop latencies 18 to 24 match the outputs", matching));
    check(first_valid_in >= 0 && first_valid_out > first_valid_in, "no valid output in the workload");
    $display("FIGURE symbols_per_cycle %0.3f",
             16.0 * valid_outputs / real'(last_valid_out - first_valid_out + 1));
    $display("FIGURE io_latency_cycles %0d", first_valid_out - first_valid_in);
    if (matching == 1) $display("FIGURE loop_latency_cycles %0d", loop_latency);
    $display("FIGURE traffic_start_ns %0.3f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.3f", traffic_end_ns);
  endtask

  task automatic test_idle();
    run_case("idle");
    check(valid_outputs == 0, "sym_out_valid high in the idle case");
    $display("FIGURE idle_start_ns %0.3f", case_start_ns);
    $display("FIGURE idle_end_ns %0.3f", case_end_ns);
    test_gates();
  endtask

  task automatic wait_quiet();
    while (dsp_cycle <= last_activity + QUIET_CYCLES + 8) @(posedge dsp_clk);
  endtask

  // Each change of a partition's configuration opens its root gate for a
  // drain time, in which the gated output registers take the noise of the
  // idle inputs. Between the changes the gates stay closed.
  task automatic test_gates();
    logic [11:0] addresses [6] = '{CTRL, CTRL, SLICER, CTRL, CTRL, CTRL};
    logic [31:0] values    [6] = '{32'h0000_0010, 32'h0000_0110, 32'h0000_0050, 32'h0000_0100,
                                   32'h0000_0101, 32'h0001_0101};
    string       changes   [6] = '{"ENABLE", "CONSTELLATION", "SLICER", "BLOCK_LENGTH", "ENABLE", "CLEAR"};
    write_configuration(32'h0000_0011, STEP_RESET, SLICER_RESET);
    traffic(64, 8);
    wait_quiet();
    dsp_cycles(QUIET_CYCLES);
    foreach (values[k]) begin
      wait_quiet();
      output_changes = 0;
      write_register(addresses[k], values[k]);
      dsp_cycles(CROSSING_CYCLES + 16);
      check(output_changes > 0, $sformatf("a change of %s in idle left sym_out_data unchanged", changes[k]));
    end
    wait_quiet();
    dsp_cycles(QUIET_CYCLES);
  endtask

  // sb_clear long after the last activity, when every root gate is closed.
  // The cleared matrix must reach the idle partitions.
  task automatic clear_while_idle();
    angles_t angles;
    read_angles(angles);
    check(angles != '0, "angles zero before sb_clear while idle");
    dsp_cycles(4 * DSP_RESET_CYCLES);
    pulse_sb_clear();
    dsp_cycles(SETTLE_CYCLES);
    expect_angles('0, "sb_clear while idle");
    dsp_cycles(4 * DSP_RESET_CYCLES);
    traffic(4 * block_cycles(case_ctrl()), block_cycles(case_ctrl()));
  endtask

  // A second pass with the spare code must give the same vectors
  task automatic test_block(string name);
    logic [31:0] ctrl;
    run_case(name);
    if (name == "idle_gaps") clear_while_idle();
    ctrl = case_ctrl();
    if (ctrl[9:8] == 2'd2) run_case(name, 1'b0, 32'h0000_0300);
    if (ctrl[5:4] == 2'd2) run_case(name, 1'b0, 32'h0000_0030);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [6];
    angles_t     angles;
    angles_t     moved;
    logic [11:0] address;
    logic [11:0] unmapped [10] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200,
                                   12'h400, 12'h800, 12'hFFC};
    logic [95:0] limits [6] = '{{32'h0000_0021, 32'hFFFF_FFFF, 32'h0000_00FF},
                                {32'h0001_0001, 32'hFFFF_FFFF, 32'h0000_0001},
                                {32'h0000_0111, 32'h0101_0101, 32'h0000_0080},
                                {32'h0000_0211, 32'h01FF_01FF, 32'h0000_0020},
                                {32'h0000_0331, 32'hFF80_FF01, 32'h0000_0010},
                                {32'h0001_0021, 32'h0000_0000, 32'h0000_00FF}};
    int          id, other;

    reset_both();
    bus_noise = 1'b1;

    // Reset values
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "reset");
    expect_register(STATUS, 32'h0, "reset");
    expect_angles('0, "reset");

    // Read and write of every field
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom, $urandom};
    foreach (patterns[k]) begin
      write_register(CTRL, patterns[k] & ~CLEAR);
      expect_register(CTRL, patterns[k] & CTRL_MASK & ~CLEAR, "CTRL pattern");
      write_register(STEP, patterns[k]);
      expect_register(STEP, patterns[k] & STEP_MASK, "STEP pattern");
      write_register(SLICER, patterns[k]);
      expect_register(SLICER, patterns[k] & SLICER_MASK, "SLICER pattern");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_register(CTRL, 32'h1 << bit_index);
      expect_register(CTRL, (32'h1 << bit_index) & CTRL_MASK & ~CLEAR, "CTRL bit");
    end
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_register(CTRL, CTRL_MASK, "CTRL with CLEAR");
    write_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET);

    // Read-only registers
    for (address = STATUS; address <= ANGLE0; address += 4) begin
      id = push_write(address, 32'hFFFF_FFFF);
      wait_done(id);
      expect_okay(id);
    end
    expect_register(STATUS, 32'h0, "after writes to read-only registers");
    expect_angles('0, "after writes to read-only registers");
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "after writes to read-only registers");

    // Sizes, alignment and unmapped offsets
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      id = push(transfer(1'b1, CTRL, 32'h0000_0111, 3'(size)));
      other = push(transfer(1'b0, STEP, '0, 3'(size)));
      wait_done(other);
      expect_error(id);
      expect_error(other);
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = push(transfer(1'b1, CTRL + 12'(offset), 32'h0000_0111));
      other = push(transfer(1'b1, SLICER + 12'(offset), 32'h0000_0011));
      wait_done(other);
      expect_error(id);
      expect_error(other);
      id = push(transfer(1'b0, STEP + 12'(offset)));
      wait_done(id);
      expect_error(id);
    end
    foreach (unmapped[k]) begin
      address = unmapped[k];
      id = push_write(address, 32'hFFFF_FFFF);
      other = push_read(address);
      wait_done(other);
      expect_error(id);
      expect_error(other);
    end
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "after ERROR transfers");

    // IDLE, BUSY, unselected and stretched transfers
    id = push(transfer(1'b1, CTRL, 32'h0000_0331, 3'd2, IDLE));
    other = push(transfer(1'b1, STEP, 32'h0000_0000, 3'd2, BUSY));
    wait_done(other);
    expect_okay(id);
    expect_okay(other);
    id = push(transfer(1'b1, SLICER, 32'h0000_0001, 3'd2, NONSEQ, 1'b0));
    wait_done(id);
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "after IDLE, BUSY and unselected transfers");
    id = push_foreign(3);
    other = push_write(SLICER, 32'h0000_0077);
    wait_done(other);
    expect_okay(other);
    id = push_foreign(2);
    other = push_read(SLICER);
    wait_done(other);
    expect_okay(other);
    check(result(other).rdata === 32'h77, "SLICER read behind a stretched transfer");
    id = push(transfer(1'b1, STEP, 32'h0012_3456, 3'd2, SEQ));
    wait_done(id);
    expect_okay(id, CONFIG_WAITS);
    expect_register(STEP, 32'h0012_3456, "SEQ write");

    // Back to back: a read right after a write sees the new value
    hclk_cycles(20);
    id = push_write(SLICER, 32'h0000_0033);
    other = push_read(SLICER);
    wait_done(other);
    expect_okay(id);
    expect_okay(other);
    check(result(other).rdata === 32'h33, "read right after a write of SLICER");

    // Waited transfers: a configuration write meeting a transfer is held
    hclk_cycles(20);
    id = push_write(CTRL, 32'h0000_0010);
    other = push_read(STEP);
    void'(push_write(STATUS, 32'h1234_5678));
    void'(push_write(STEP, 32'h0001_0203));
    void'(push_read(STEP));
    void'(push_write(SLICER, 32'h0000_0044));
    void'(push_read(CTRL));
    wait_done(id + 6);
    expect_okay(id);
    expect_okay(other);
    check(result(other).rdata === 32'h0012_3456, "STEP read during a transfer");
    expect_okay(id + 2);
    expect_okay(id + 3, CONFIG_WAITS);
    check(result(id + 3).waits > 0, "configuration write during a transfer not held");
    check(result(id + 4).rdata === 32'h0001_0203, "STEP read after a held write");
    expect_okay(id + 5, CONFIG_WAITS);
    check(result(id + 5).waits > 0, "second held configuration write not held");
    check(result(id + 6).rdata === 32'h0000_0010, "CTRL read after held writes");
    expect_register(SLICER, 32'h44, "held SLICER write");

    // Both bundles of two writes in a row reach the data path, the second
    // with mu0 alone
    for (int order = 0; order < 2; order++) begin
      write_configuration(CLEAR, 32'h0000_0000, SLICER_RESET);
      hclk_cycles(20);
      if (order == 0) begin
        id = push_write(CTRL, ENABLE);
        other = push_write(STEP, 32'h1814_1014);
      end else begin
        id = push_write(STEP, 32'h1800_0000);
        other = push_write(CTRL, ENABLE);
      end
      wait_done(other);
      expect_okay(other, CONFIG_WAITS);
      traffic(96, 4);
      read_angles(angles);
      check(angles.theta0 != '0 && (order == 1 || angles.theta1 != '0),
            $sformatf("two writes in a row (order %0d): no update", order));
    end

    // Angle snapshot: copies, 0 after hresetn, no stale ANGLE1
    write_configuration(ENABLE, 32'h200C_1014, SLICER_RESET);
    traffic(96, 4);
    hreset_pulse(HCLK_RESET_CYCLES);
    dsp_cycles(SETTLE_CYCLES);
    expect_register(ANGLE2, 32'h0, "ANGLE2 after hresetn");
    expect_register(ANGLE3, 32'h0, "ANGLE3 after hresetn");
    expect_register(ANGLE0, 32'h0, "ANGLE0 after hresetn");
    read_angles(angles);
    check(angles.theta1 != '0 && angles.theta2 != '0 && angles.theta3 != '0 && angles.theta0 != '0,
          $sformatf("angles %h lost at hresetn", angles));
    write_configuration(ENABLE, 32'h200C_1014, SLICER_RESET);
    traffic(80, 4, 1'b0);
    expect_register(ANGLE2, {{16{angles.theta2[15]}}, angles.theta2}, "ANGLE2 without ANGLE1");
    expect_register(ANGLE3, {{16{angles.theta3[15]}}, angles.theta3}, "ANGLE3 without ANGLE1");
    expect_register(ANGLE0, {{16{angles.theta0[15]}}, angles.theta0}, "ANGLE0 without ANGLE1");
    write_register(ANGLE2, $urandom);
    write_register(ANGLE3, $urandom);
    write_register(ANGLE0, $urandom);
    expect_register(ANGLE2, {{16{angles.theta2[15]}}, angles.theta2}, "ANGLE2 after a write to it");
    expect_register(ANGLE3, {{16{angles.theta3[15]}}, angles.theta3}, "ANGLE3 after a write to it");
    expect_register(ANGLE0, {{16{angles.theta0[15]}}, angles.theta0}, "ANGLE0 after a write to it");
    read_register(ANGLE1, value);
    check(value[15:0] != angles.theta1, "ANGLE1 did not refresh");
    read_register(ANGLE0, value);
    check(value[15:0] != angles.theta0, "ANGLE0 not copied by a read of ANGLE1");
    read_register(ANGLE1, value);
    moved.theta1 = value[15:0];
    traffic(80, 4, 1'b0);
    read_register(ANGLE1, value);
    check(value[15:0] != moved.theta1, "ANGLE1 stale after an abandoned sequence");
    read_angles(moved);
    check(moved.theta1 == value[15:0], "ANGLE1 changed with tracking stopped");
    read_register(STATUS, value);
    check(value[15:0] > 16'd0 && value[31:16] == 16'd0,
          $sformatf("STATUS %h after continuous traffic", value));

    // Fields at their limits reach the data path: every constellation code,
    // the largest and smallest steps and slicer scales. The unchecked
    // traffic above left f unknown, so a clear comes first.
    write_register(CTRL, CLEAR);
    repeat_symbols = 1'b1;
    foreach (limits[k]) begin
      write_configuration(limits[k][95:64], limits[k][63:32], limits[k][31:0]);
      traffic(128, block_cycles(limits[k][95:64]));
    end
    repeat_symbols = 1'b0;

    // Block length codes, seen as latency with J from the angles
    write_register(CTRL, 32'h0000_0000);
    for (int code = 0; code < 4; code++) begin
      logic [47:0] matrix;
      write_register(CTRL, 32'(code) << 4);
      dsp_cycles(SETTLE_CYCLES / 2);
      current_matrix(matrix);
      start_stream(io_latency(32'(code) << 4), matrix);
      dsp_cycles(120);
      end_stream();
    end
    bus_noise = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic test_resets();
    logic [31:0] value;
    angles_t     angles;
    logic [47:0] matrix;
    int          id;
    longint      asserted;
    longint      offsets [4] = '{0, 235, 470, 705};

    // Both resets together at their minimum lengths, in mid-traffic
    reset_both();
    write_configuration(32'h0000_0201, 32'h1010_1010, 32'h0000_0040);
    start_stream(28, IDENTITY, 4, 1'b0);
    dsp_cycles(100);
    fork
      hreset_pulse(HCLK_RESET_CYCLES);
      dsp_reset_pulse(DSP_RESET_CYCLES);
    join
    stop_stream(1'b0);
    dsp_cycles(RELEASE_CYCLES);
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "both resets");
    expect_register(STATUS, 32'h0, "both resets");
    expect_angles('0, "both resets");
    start_stream(40, IDENTITY);
    dsp_cycles(100);
    end_stream();

    // dsp_rst_n alone, with a configuration write that meets it
    write_configuration(32'h0000_0011, 32'h1818_1818, 32'h0000_0050);
    start_stream(32, IDENTITY, 8, 1'b0);
    dsp_cycles(120);
    read_angles(angles);
    check(angles.theta1 != '0 && angles.theta0 != '0, $sformatf("angles %h before dsp_rst_n", angles));
    #((dsp_period_ps / 4) * 1ps);
    dsp_rst_n = 1'b0;
    asserted = dsp_cycle;
    dsp_cycles(4);
    stop_stream(1'b0);
    hclk_cycles(2);
    write_register(CTRL, 32'h0000_0000);
    read_register(CTRL, value);
    check(value === 32'h0, "CTRL read during dsp_rst_n");
    check(!dsp_rst_n, "write meant to meet dsp_rst_n completed after its release");
    while (dsp_cycle - asserted < DSP_RESET_CYCLES + 1) @(posedge dsp_clk);
    void'(push_dsp_release());
    id = push_read(STEP);
    wait_done(id);
    expect_okay(id);
    check(result(id).rdata === 32'h1818_1818, "read in the first cycle after dsp_rst_n");
    dsp_cycles(RELEASE_CYCLES);
    expect_configuration(32'h0000_0000, 32'h1818_1818, 32'h0000_0050, "dsp_rst_n alone");
    expect_register(STATUS, 32'h0, "dsp_rst_n alone");
    expect_angles('0, "dsp_rst_n alone");
    start_stream(28, IDENTITY, 4);
    dsp_cycles(100);
    end_stream();

    // Traffic from the release of dsp_rst_n. The data path leaves reset
    // within 64 cycles, once it has loaded the bundle with the write that met
    // the reset, so the symbols it takes leave at that write's latency and
    // the others are discarded. Blocks of 4 cycles then drop none, and with
    // tracking off nothing is updated.
    write_register(CTRL, ENABLE | 32'h0000_0010);
    dsp_cycles(SETTLE_CYCLES / 2);
    fork
      dsp_reset_pulse(DSP_RESET_CYCLES);
      begin
        hclk_cycles(4);
        write_register(CTRL, 32'h0000_0000);
        check(!dsp_rst_n, "write meant to meet dsp_rst_n completed after its release");
      end
    join
    start_stream(28, IDENTITY, 4);
    check_from = discard_from + 64;
    dsp_cycles(200);
    end_stream();
    expect_register(STATUS, 32'h0, "traffic from the release of dsp_rst_n");
    expect_angles('0, "traffic from the release of dsp_rst_n");

    // The same without a write: the register file sends the bundle only
    // once it has seen the release through its two-stage synchronizer, and
    // the request crosses back through two more stages, so no bundle can be
    // loaded in the first two hclk periods after the release (5.3 dsp_clk
    // periods at the specified ratio). The data path is still in reset then
    // and discards the symbols of those cycles.
    dsp_cycles(SETTLE_CYCLES / 2);
    dsp_reset_pulse(DSP_RESET_CYCLES);
    start_stream(28, IDENTITY, 4);
    check_from      = discard_from + 64;
    discarded_until = discard_from + RESEND_CYCLES;
    dsp_cycles(200);
    end_stream();
    check(first_taken >= RESEND_CYCLES,
          $sformatf("dsp_rst_n without a write: first symbols taken %0d cycles into the stream", first_taken));
    $display("dsp_rst_n without a write: first symbols taken %0d cycles after the stream started", first_taken);

    // Resets from idle, with every root gate closed and J away from I. The
    // gated flip-flops must still see the reset, and the traffic after it
    // starts from f = 0.
    for (int both = 0; both < 2; both++) begin
      write_configuration(ENABLE, 32'h2018_1C20, SLICER_RESET);
      traffic(64, 4);
      read_angles(angles);
      check(angles.theta1 != '0 && angles.theta0 != '0, $sformatf("angles %h before the reset from idle", angles));
      dsp_cycles(4 * DSP_RESET_CYCLES);
      if (both) begin
        fork
          hreset_pulse(HCLK_RESET_CYCLES);
          dsp_reset_pulse(DSP_RESET_CYCLES);
        join
      end else begin
        dsp_reset_pulse(DSP_RESET_CYCLES);
      end
      dsp_cycles(RELEASE_CYCLES);
      expect_angles('0, both ? "both resets from idle" : "dsp_rst_n from idle");
      if (both) write_register(CTRL, ENABLE);
      traffic(64, 4);
    end

    // dsp_rst_n alone at several clock phases, then the model from the first
    // block. In odd passes CTRL is written while dsp_rst_n is asserted.
    load_case("block4", 1'b0);
    foreach (offsets[k]) begin
      write_configuration(k % 2 == 0 ? case_ctrl() : 32'h0000_0010, case_step(), case_slicer());
      start_stream(28, IDENTITY, 4, 1'b0);
      dsp_cycles(60);
      set_hclk_phase(offsets[k]);
      fork
        dsp_reset_pulse(DSP_RESET_CYCLES);
        begin
          stop_stream(1'b0);
          if (k % 2 == 1) begin
            write_register(CTRL, case_ctrl());
            check(!dsp_rst_n, "write meant to meet dsp_rst_n completed after its release");
          end
        end
      join

      // Line 3 of block4, its first valid cycle, is captured at the 66th
      // rising edge after release.
      dsp_cycles(61);
      play_case(case_ctrl());
      expect_case_end($sformatf("block4 after dsp_rst_n at offset %0d ps", offsets[k]));
    end

    // hresetn alone keeps the angles, counts and data path
    reset_both();
    load_case("resets_a", 1'b0);
    write_configuration(case_ctrl(), case_step(), case_slicer());
    dsp_cycles(SETTLE_CYCLES);
    play_case(case_ctrl());
    expect_case_end("resets_a");
    hreset_pulse(HCLK_RESET_CYCLES);
    dsp_cycles(SETTLE_CYCLES);
    load_case("resets_b", 1'b0);
    expect_configuration(CTRL_RESET, STEP_RESET, SLICER_RESET, "hresetn alone");
    check(case_ctrl() == CTRL_RESET && case_step() == STEP_RESET && case_slicer() == SLICER_RESET,
          "resets_b does not start from the reset configuration");
    expect_case_start("resets_b");
    play_case(case_ctrl());
    expect_case_end("resets_b");

    // hresetn alone in mid-traffic disturbs no symbol
    current_matrix(matrix);
    start_stream(40, matrix);
    dsp_cycles(60);
    hreset_pulse(HCLK_RESET_CYCLES);
    dsp_cycles(100);
    end_stream();

    // A transfer in the first cycle after hresetn waits up to three cycles
    // for the register file, and a configuration write then also waits for
    // the bundle that the register file resends after reset.
    id = push_hreset(HCLK_RESET_CYCLES);
    id = push_write(CTRL, 32'h0000_0010);
    wait_done(id);
    expect_okay(id, 3 + CONFIG_WAITS);
    $display("write in the first cycle after hresetn: %0d wait states", result(id).waits);
    expect_register(CTRL, 32'h0000_0010, "write in the first cycle after hresetn");
    dsp_cycles(SETTLE_CYCLES);
    current_matrix(matrix);
    start_stream(32, matrix, 8);
    dsp_cycles(80);
    end_stream();
    id = push_hreset(HCLK_RESET_CYCLES);
    id = push_read(CTRL);
    wait_done(id);
    expect_okay(id, 3);
    $display("read in the first cycle after hresetn: %0d wait states", result(id).waits);
    check(result(id).rdata === CTRL_RESET, "read in the first cycle after hresetn");
    id = push_hreset(HCLK_RESET_CYCLES);
    id = push_write(STEP, 32'h0001_0101);
    void'(push_read(STEP));
    wait_done(id + 1);
    expect_okay(id, 3 + CONFIG_WAITS);
    expect_okay(id + 1);
    check(result(id + 1).rdata === 32'h0001_0101, "read behind a write in the first cycle after hresetn");
  endtask

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  localparam int CLEAR_PHASES   = 16;
  localparam int SNAPSHOT_READS = 96;

  task automatic test_crossing();
    angles_t     angles;
    logic [31:0] value;
    logic [47:0] matrix;
    logic [31:0] lengths [5] = '{32'h10, 32'h20, 32'h00, 32'h30, 32'h20};
    int          id, other, changes, position;

    reset_both();
    write_configuration(ENABLE, 32'h1010_1010, SLICER_RESET);

    // CLEAR next to another write, at a spread of clock phases. One symbol
    // on every lane for a whole block moves every angle in each block, so
    // that the angles are off zero before each CLEAR and after the traffic
    // that follows it.
    repeat_symbols = 1'b1;
    for (int phase = 0; phase < CLEAR_PHASES; phase++) begin
      traffic(48, 4);
      read_angles(angles);
      check(angles.theta1 != '0 && angles.theta0 != '0,
            $sformatf("phase %0d: angles %h before CLEAR", phase, angles));
      set_hclk_phase(phase * dsp_period_ps / CLEAR_PHASES);
      if (phase % 2 == 0) begin
        id = push_write(CTRL, ENABLE | CLEAR);
        other = push_write(STEP, phase % 4 == 0 ? 32'h1010_1010 : 32'h1212_1212);
      end else begin
        id = push_write(SLICER, 32'h0000_0040 + 32'(phase));
        other = push_write(CTRL, ENABLE | CLEAR);
      end
      wait_done(other);
      expect_okay(id, CONFIG_WAITS);
      expect_okay(other, CONFIG_WAITS);
      dsp_cycles(SETTLE_CYCLES / 2);
      expect_angles('0, $sformatf("phase %0d: CLEAR", phase));
      traffic(48, 4);
      read_angles(angles);
      check(angles.theta1 != '0 && angles.theta0 != '0,
            $sformatf("phase %0d: angles %h after CLEAR", phase, angles));
      set_hclk_phase((2 * phase + 1) * dsp_period_ps / (2 * CLEAR_PHASES));
      id = push_write(CTRL, ENABLE);
      other = push_write(STEP, 32'h1010_1010);
      void'(push_write(CTRL, ENABLE));
      wait_done(other + 1);
      dsp_cycles(SETTLE_CYCLES / 2);
      expect_angles(angles, $sformatf("phase %0d: writes after CLEAR", phase));
    end
    repeat_symbols = 1'b0;

    // CLEAR meeting sb_clear
    fork
      write_register(CTRL, ENABLE | CLEAR);
      pulse_sb_clear();
    join
    dsp_cycles(SETTLE_CYCLES / 2);
    expect_angles('0, "CLEAR with sb_clear");

    // Snapshots during updates at B = 4, each a state that the model passed
    // through, in order
    write_configuration(ENABLE, 32'h2018_1C20, SLICER_RESET);
    dsp_cycles(SETTLE_CYCLES / 2);
    start_model_stream(4);
    changes = 0;
    position = 0;
    for (int read = 0; read < SNAPSHOT_READS; read++) begin
      int found = -1;
      set_hclk_phase(longint'($urandom_range(int'(dsp_period_ps) - 1)));
      read_angles(angles);
      for (int index = position; index < model.trajectory.size() && found < 0; index++)
        if (model.trajectory[index] == angles) found = index;
      check(found >= 0, $sformatf("snapshot read %0d: angles %h are no state of the model since the last read",
                                  read, angles));
      if (found > position) changes++;
      if (found >= 0) position = found;
      hclk_cycles($urandom_range(12));
      read_register(ANGLE0, value);
      check(value[15:0] == angles.theta0, "ANGLE0 without ANGLE1 during updates");
      read_register(ANGLE3, value);
      check(value[15:0] == angles.theta3, "ANGLE3 without ANGLE1 during updates");
      read_register(ANGLE2, value);
      check(value[15:0] == angles.theta2, "ANGLE2 without ANGLE1 during updates");
    end
    end_model_stream("snapshot reads");
    check(changes >= SNAPSHOT_READS / 2,
          $sformatf("angles changed in only %0d of %0d snapshot reads", changes, SNAPSHOT_READS));

    // With mu0 at 0 only f moves theta0. A write with the same block length
    // keeps f, and a change of the block length clears it.
    check(known_frequency >= 256 || known_frequency < -256,
          $sformatf("f is %0d after the snapshot reads, too small to show", known_frequency));
    write_configuration(ENABLE | 32'h0000_0100, 32'h0018_1C20, SLICER_RESET);
    traffic(48, 4);
    check(known_frequency >= 256 || known_frequency < -256, "f lost by a write with the same block length");
    write_register(CTRL, ENABLE | 32'h0000_0110);
    check(known_frequency == 0, "the bench missed a change of the block length");
    traffic(48, 8);
    write_register(CTRL, ENABLE);

    // Writes with an unchanged BLOCK_LENGTH disturb no symbol
    dsp_cycles(SETTLE_CYCLES / 2);
    current_matrix(matrix);
    hold_level = 1'b1;
    start_stream(28, matrix, 4);
    allow_matrix(IDENTITY);
    for (int write = 0; write < 10; write++) begin
      set_hclk_phase(longint'(write) * dsp_period_ps / 10);
      case (write)
        0: write_register(CTRL, ENABLE);
        1: write_register(CTRL, 32'h0000_0000);
        2: write_register(CTRL, 32'h0000_0200);
        3: write_register(STEP, 32'h2020_2020);
        4: write_register(SLICER, 32'h0000_0030);
        5: write_register(CTRL, ENABLE | 32'h0000_0100);
        6: write_register(CTRL, CLEAR | 32'h0000_0100);
        7: write_register(CTRL, 32'h0000_0100);
        8: write_register(CTRL, ENABLE);
        default: write_register(CTRL, 32'h0000_0000);
      endcase
      dsp_cycles(30);
    end
    end_stream();
    hold_level = 1'b0;
    check(matrix_index == 1 || matrix == IDENTITY, "CLEAR during traffic not seen at the outputs");

    // A BLOCK_LENGTH change restarts the stream at the new latency. Codes 3
    // and 2 are the same length, so the last write restarts nothing.
    write_register(CTRL, 32'h0000_0000);
    dsp_cycles(SETTLE_CYCLES / 2);
    current_matrix(matrix);
    start_stream(28, matrix, 4);
    dsp_cycles(60);
    foreach (lengths[k]) begin
      if (k < 4) expect_restart(io_latency(lengths[k]));
      write_register(CTRL, lengths[k]);
      dsp_cycles(120);
      if (k < 4) check(restart_phase == RESTART_DONE, $sformatf("no restart after CTRL %h", lengths[k]));
      @(posedge dsp_clk);
      restart_phase = RESTART_NONE;
    end
    end_stream();
  endtask

  // --------------------------------------------------------------------------
  // Configuration hold
  // --------------------------------------------------------------------------
  // Interface definition, section 2.3: a configuration write whose data
  // phase meets a transfer in flight is held until the transfer has
  // completed, and a transfer lasts at least TRANSFER_MIN hclk cycles from
  // the completion of the write that starts it. Section 3.2: after either
  // reset the resend is such a transfer, and it starts at least two hclk
  // edges after the release, when the crossing's hclk end has left reset.
  localparam int TRANSFER_MIN = 6;
  localparam int RESEND_START = 2;

  function automatic void expect_after(int id, longint reference, int edges, string context_text,
                                       int max_waits = CONFIG_WAITS);
    expect_okay(id, max_waits);
    check(result(id).finished - reference >= edges,
          $sformatf("%s: %s completed %0d hclk edges after the reference, at least %0d expected",
                    context_text, describe(id), result(id).finished - reference, edges));
  endfunction

  task automatic test_config_hold();
    logic [11:0] firsts  [4] = '{CTRL, STEP, CTRL, SLICER};
    logic [11:0] seconds [4] = '{SLICER, CTRL, CTRL, STEP};
    logic [31:0] value;
    logic [47:0] matrix;
    int          id, other;

    reset_both();
    write_configuration(ENABLE | 32'h0000_0010, STEP_RESET, SLICER_RESET);

    // Two configuration writes back to back, and with one idle cycle
    // between them, at several clock phases
    for (int pass = 0; pass < 16; pass++) begin
      int pair = pass % 4;
      logic [31:0] first_value  = firsts[pair] == CTRL ? (ENABLE | 32'h0000_0010) :
                                  firsts[pair] == STEP ? 32'h1111_1111 : 32'h0000_0041;
      logic [31:0] second_value = seconds[pair] == CTRL ? (ENABLE | 32'h0000_0010) :
                                  seconds[pair] == STEP ? 32'h1010_1010 : SLICER_RESET;
      set_hclk_phase(longint'(pass) * dsp_period_ps / 16);
      id = push_write(firsts[pair], first_value);
      if (pass >= 8) void'(push_idle(1));
      other = push_write(seconds[pair], second_value);
      wait_done(other);
      expect_okay(id, CONFIG_WAITS);
      expect_after(other, result(id).finished, TRANSFER_MIN,
                   $sformatf("pass %0d, %s", pass, pass >= 8 ? "one idle cycle between" : "back to back"));
      hclk_cycles(16);
    end
    expect_configuration(ENABLE | 32'h0000_0010, 32'h1010_1010, 32'h0000_0041, "writes back to back");

    // A completed configuration write has reached the dsp_clk side once the
    // next one completes: a change of BLOCK_LENGTH has cleared the output
    // delay line, so sym_out_valid is low for the new latency.
    write_register(CTRL, 32'h0000_0010);
    dsp_cycles(SETTLE_CYCLES / 2);
    current_matrix(matrix);
    start_stream(32, matrix, 8);
    dsp_cycles(60);
    expect_restart(io_latency(32'h0000_0020));
    id = push_write(CTRL, 32'h0000_0020);
    other = push_write(STEP, 32'h1212_1212);
    wait_done(other);
    check(sym_out_valid === 1'b0,
          "the next configuration write completed before the change of BLOCK_LENGTH reached the dsp_clk side");
    expect_after(other, result(id).finished, TRANSFER_MIN, "STEP behind a change of BLOCK_LENGTH");
    dsp_cycles(120);
    end_stream();

    // A configuration write in the first hclk cycle after hresetn
    id = push_hreset(HCLK_RESET_CYCLES);
    id = push_write(CTRL, ENABLE | 32'h0000_0010);
    wait_done(id);
    expect_after(id, release_edge, RESEND_START + TRANSFER_MIN, "write in the first cycle after hresetn",
                 3 + CONFIG_WAITS);
    $display("write in the first cycle after hresetn: completed %0d hclk edges after the release",
             result(id).finished - release_edge);
    expect_configuration(ENABLE | 32'h0000_0010, STEP_RESET, SLICER_RESET, "write after hresetn");

    // dsp_rst_n alone with traffic in blocks of 4, then within 0 to 4 hclk
    // cycles of its release a write of CTRL, a read of STATUS and a write of
    // STEP. A write of CTRL that completes while the crossing's hclk end is
    // still in reset is carried by the resend; a later one waits for the
    // resend. The write of STEP waits for the transfer that carries CTRL.
    for (int gap = 0; gap <= 4; gap++) begin
      logic [31:0] ctrl = gap % 2 == 0 ? 32'h0000_0100 : ENABLE;
      write_configuration(gap % 2 == 0 ? ENABLE : 32'h0000_0100, STEP_RESET, SLICER_RESET);
      start_stream(28, IDENTITY, 4, 1'b0);
      dsp_cycles(40);
      set_hclk_phase(longint'(gap) * dsp_period_ps / 5);
      #((dsp_period_ps / 4) * 1ps);
      dsp_rst_n = 1'b0;
      dsp_cycles(DSP_RESET_CYCLES);
      ahb_drain();
      void'(push_dsp_release());
      if (gap > 0) void'(push_idle(gap));
      id = push_write(CTRL, ctrl);
      other = push_read(STATUS);
      void'(push_write(STEP, 32'h1414_1414));
      wait_done(other + 1);
      if (result(id).finished - release_edge > RESEND_START)
        expect_after(id, release_edge, RESEND_START + TRANSFER_MIN,
                     $sformatf("write %0d hclk cycles after dsp_rst_n", gap), 3 + CONFIG_WAITS);
      else
        expect_okay(id, CONFIG_WAITS);
      expect_okay(other);
      expect_after(other + 1, result(id).finished, TRANSFER_MIN,
                   $sformatf("STEP behind CTRL %0d hclk cycles after dsp_rst_n", gap));
      $display("write %0d hclk cycles after dsp_rst_n: CTRL completed %0d and STEP %0d hclk edges after the release",
               gap, result(id).finished - release_edge, result(other + 1).finished - release_edge);
      stop_stream(1'b0);
      dsp_cycles(SETTLE_CYCLES / 2);
      expect_configuration(ctrl, 32'h1414_1414, SLICER_RESET, $sformatf("writes after dsp_rst_n, gap %0d", gap));
    end
  endtask

  // --------------------------------------------------------------------------
  // Framing around a change of BLOCK_LENGTH
  // --------------------------------------------------------------------------
  // Specification, sections 3.7 and 5: the dropped count follows the blocks
  // that the partitions frame. Blocks of 4 change to 16 at the edge X at
  // which the band applies the new length, and a burst of 40 valid cycles
  // with sym_in_start in its first starts at X + d. The design's choice: a
  // start captured at X + 3 or later begins blocks of 16, so the burst gives
  // two updates and one dropped block; a start captured earlier frames
  // blocks of 4 from the symbols captured up to X + 1, and nothing after.
  localparam int LENGTH_FIRST  = -7;
  localparam int LENGTH_LAST   = 6;
  localparam int LENGTH_PHASES = 3;

  function automatic logic [31:0] expected_length_status(int offset, int old_blocks);
    int updates = old_blocks;
    int dropped = 0;
    if (offset >= 3) begin
      updates += SCRIPT_BURST / 16;
      dropped += SCRIPT_BURST % 16 != 0;
    end else begin
      updates += (2 - offset) / 4;
    end
    return {16'(dropped), 16'(updates)};
  endfunction

  // One pass: the script with blocks of 4 in cycles 0 to old_end - 1, a
  // write of BLOCK_LENGTH 16 pushed 16 hclk cycles after the script starts,
  // and the burst at script cycle burst (-1 for none). Returns X.
  task automatic length_pass(longint phase, int old_end, int burst, output int change, input int pair = -1);
    int id;
    reset_both();
    write_configuration(ENABLE, 32'h1010_1010, SLICER_RESET);
    dsp_cycles(SETTLE_CYCLES);
    expect_register(STATUS, 32'h0, "before the change of BLOCK_LENGTH");
    set_hclk_phase(phase);
    script_base    = dsp_cycle;
    script_old_end = old_end;
    script_burst   = burst;
    script_pair    = pair;
    script_fall    = -1;
    script_seen    = 1'b0;
    dsp_mode       = DSP_SCRIPT;
    hclk_cycles(16);
    id = push_write(CTRL, ENABLE | 32'h0000_0020);
    wait_done(id);
    expect_okay(id, CONFIG_WAITS);
    dsp_cycles(200);
    dsp_mode = DSP_STREAM;
    script_pair = -1;
    change = script_fall - 2;
  endtask

  task automatic test_length_change();
    int change, calibrated, old_end;
    logic [31:0] status;
    for (int phase = 0; phase < LENGTH_PHASES; phase++) begin
      longint offset_ps = longint'(phase) * dsp_period_ps / LENGTH_PHASES;

      // Continuous blocks of 4 show X
      length_pass(offset_ps, 400, -1, calibrated);
      if (script_fall < 0) bench_fail("no restart of sym_out_valid after the change of BLOCK_LENGTH");
      old_end = (calibrated - 12) / 4 * 4;
      if (old_end < 28) bench_fail($sformatf("change of BLOCK_LENGTH at script cycle %0d, too early", calibrated));
      $display("phase %0d ps: BLOCK_LENGTH applied at script cycle %0d", offset_ps, calibrated);

      for (int offset = LENGTH_FIRST; offset <= LENGTH_LAST; offset++) begin
        length_pass(offset_ps, old_end, calibrated + offset, change);
        check(change == calibrated, $sformatf("offset %0d: BLOCK_LENGTH applied at script cycle %0d, not %0d",
                                              offset, change, calibrated));
        read_register(STATUS, status);
        check(status === expected_length_status(offset, old_end / 4),
              $sformatf("phase %0d ps, start at X + (%0d): STATUS %h, expected %h", offset_ps, offset, status,
                        expected_length_status(offset, old_end / 4)));
      end
    end
  endtask

  // Specification, sections 3.7 and 5: every input cycle is valid, and
  // sym_in_start comes at X + d and again at X + d + 2. Symbols captured up
  // to X + 1 are framed at the old length of 4, so for d up to -1 the second
  // start lies inside the first start's block and drops it; the symbol
  // captured at X + 2 is discarded, and a block still open there is
  // discarded without being counted, so for d from 0 to 2 nothing is
  // dropped; from X + 3 on the blocks are 16 long, and the second start
  // drops the first start's block again. Blocks of 4 from the second start
  // end at X + 1; blocks of 16 from a second start at X + 3 or later run
  // to the end of the valid cycles, which lies on a block boundary, so the
  // end drops nothing.
  localparam int DROP_FIRST = -7;
  localparam int DROP_LAST  = 5;

  function automatic logic [31:0] expected_drop_status(int offset);
    int updates = offset >= 1 ? (PAIR_END - 2) / 16 : -offset / 4;
    int dropped = offset < 0 || offset >= 3;
    return {16'(dropped), 16'(updates)};
  endfunction

  task automatic test_length_drop();
    int change, calibrated;
    logic [31:0] status;
    for (int phase = 0; phase < LENGTH_PHASES; phase++) begin
      longint offset_ps = longint'(phase) * dsp_period_ps / LENGTH_PHASES;
      length_pass(offset_ps, 400, -1, calibrated);
      if (script_fall < 0) bench_fail("no restart of sym_out_valid after the change of BLOCK_LENGTH");
      if (calibrated + DROP_FIRST < 30) bench_fail($sformatf("change of BLOCK_LENGTH at script cycle %0d, too early",
                                                             calibrated));
      for (int offset = DROP_FIRST; offset <= DROP_LAST; offset++) begin
        length_pass(offset_ps, 0, -1, change, calibrated + offset);
        check(change == calibrated, $sformatf("pair at X + (%0d): BLOCK_LENGTH applied at script cycle %0d, not %0d",
                                              offset, change, calibrated));
        read_register(STATUS, status);
        check(status === expected_drop_status(offset),
              $sformatf("phase %0d ps, starts at X + (%0d) and X + (%0d): STATUS %h, expected %h", offset_ps, offset,
                        offset + 2, status, expected_drop_status(offset)));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets at random points
  // --------------------------------------------------------------------------
  // Each kind of reset is asserted at every hclk cycle of a configuration
  // transfer: dsp_rst_n after the write, dsp_rst_n with the write meeting it,
  // hresetn, and both.
  localparam int RESET_AFTER_WRITE = 0;
  localparam int RESET_UNDER_WRITE = 1;
  localparam int RESET_HCLK        = 2;
  localparam int RESET_BOTH        = 3;
  localparam int RESET_OFFSETS     = 12;

  task automatic test_reset_random();
    logic [31:0] ctrl, step, slicer, value;
    angles_t     angles;
    int          id, kind;

    reset_both();
    ctrl   = CTRL_RESET;
    step   = STEP_RESET;
    slicer = SLICER_RESET;
    for (int iteration = 0; iteration < 4 * RESET_OFFSETS; iteration++) begin
      int offset = iteration % RESET_OFFSETS;
      kind = iteration / RESET_OFFSETS;

      // Random start state, with mu0 at 0 in the unchecked traffic so that f
      // stays known
      step   = {8'h0, 8'($urandom_range(255, 8)), 8'($urandom_range(255, 8)), 8'($urandom_range(255, 8))};
      slicer = 32'($urandom_range(255, 16));
      write_register(STEP, step);
      write_register(SLICER, slicer);
      write_register(CTRL, $urandom & CTRL_MASK);
      valid_percent = $urandom_range(100, 80);
      start_percent = $urandom_range(5);
      start_stream(40, IDENTITY, 4 << $urandom_range(2), 1'b0);
      for (int activity = 0; activity < 4; activity++) begin
        dsp_cycles($urandom_range(40, 5));
        if ($urandom_range(1)) pulse_sb_clear();
        read_register(12'(4 * $urandom_range(7)), value);
      end

      // Configuration write and reset, offset cycles apart
      set_hclk_phase(longint'($urandom_range(int'(dsp_period_ps) - 1)));
      ctrl = $urandom & CTRL_MASK;
      if (kind == RESET_AFTER_WRITE) begin
        id = push_write(CTRL, ctrl);
        wait_done(id);
        hclk_cycles(offset);
        #($urandom_range(2499) * 1ps);
        dsp_reset_pulse(DSP_RESET_CYCLES);
      end else if (kind == RESET_UNDER_WRITE) begin
        fork
          dsp_reset_pulse(DSP_RESET_CYCLES);
          begin
            hclk_cycles(offset + 1);
            write_register(CTRL, ctrl);
            check(!dsp_rst_n, "write meant to meet dsp_rst_n completed after its release");
          end
        join
      end else begin
        id = push_write(CTRL, ctrl);
        void'(push_idle(offset + 1));
        fork
          hreset_pulse(HCLK_RESET_CYCLES);
          if (kind == RESET_BOTH) begin
            wait (hresetn == 1'b0);
            #($urandom_range(940) * 1ps);
            dsp_reset_pulse(DSP_RESET_CYCLES);
          end
        join
        ctrl   = CTRL_RESET;
        step   = STEP_RESET;
        slicer = SLICER_RESET;
      end
      stop_stream(1'b0);
      valid_percent = 100;
      start_percent = 0;
      dsp_cycles(RELEASE_CYCLES + 48);

      // Recovery
      expect_configuration(ctrl, step, slicer, $sformatf("reset %0d at offset %0d", kind, offset));
      read_angles(angles);
      if (kind != RESET_HCLK) begin
        check(angles == '0, $sformatf("reset %0d at offset %0d: angles %h", kind, offset, angles));
        expect_register(STATUS, 32'h0, $sformatf("reset %0d at offset %0d", kind, offset));
      end
      hold_percent   = 10;
      clear_percent  = 1;
      repeat_symbols = 1'($urandom);
      start_model_stream(block_cycles(ctrl));
      dsp_cycles(6 * block_cycles(ctrl));
      end_model_stream($sformatf("traffic after reset %0d at offset %0d", kind, offset));
      repeat_symbols = 1'b0;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    dsp_rst_n    = 1'b0;
    hresetn      = 1'b0;
    sym_in_data  = '0;
    sym_in_valid = 1'b0;
    sym_in_start = 1'b0;
    sb_hold      = 1'b0;
    sb_clear     = 1'b0;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = IDLE;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hburst       = 3'd0;
    hprot        = 4'b0011;
    hwdata       = '0;
    scan_enable  = 1'b0;
    scan_in      = '0;
    foreach (history_valid[k]) begin
      history_valid[k] = 1'b0;
      history_start[k] = 1'b0;
      history_data[k]  = '0;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test given");
    $display("test %s, dsp_clk %0d ps, hclk %0d ps", test_name, dsp_period_ps, hclk_period_ps);

    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "block4":       test_block("block4");
      "block8":       test_block("block8");
      "framing":      test_block("framing");
      "sideband":     test_block("sideband");
      "idle_gaps":    test_block("idle_gaps");
      "registers":    test_registers();
      "resets":       test_resets();
      "crossing":     test_crossing();
      "reset_random": test_reset_random();
      "config_hold":  test_config_hold();
      "length_change": test_length_change();
      "length_drop":   test_length_drop();
      // The three above in one run, as the sign-off's runs are counted
      "config_changes": begin
        test_config_hold();
        test_length_change();
        test_length_drop();
      end
      default:        bench_fail("unknown test");
    endcase

    ahb_drain();
    if (error_count != 0) bench_fail($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    bench_fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
  end

endmodule
