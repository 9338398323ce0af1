// ============================================================================
// xpm_register_slave.sv  AHB-Lite slave and register file
// ============================================================================

module xpm_register_slave
  import xpm_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      logic_reset,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,

  input  logic                      config_busy,
  output logic                      config_write,
  output logic [CONFIG_BUNDLE_WIDTH-1:0] config_bundle,

  input  logic [SNAPSHOT_WIDTH-1:0] snapshot
);

  localparam logic [2:0] INDEX_CTRL   = 3'd0;
  localparam logic [2:0] INDEX_STEP   = 3'd1;
  localparam logic [2:0] INDEX_SLICER = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_ANGLE1 = 3'd4;
  localparam logic [2:0] INDEX_ANGLE2 = 3'd5;
  localparam logic [2:0] INDEX_ANGLE3 = 3'd6;
  localparam logic [2:0] INDEX_ANGLE0 = 3'd7;

  // ==========================================================================
  // Address phase, reset by the raw hresetn
  // ==========================================================================

  // hresetn deasserts synchronously to hclk, so the front end is released on
  // the first edge after it rises and captures a transfer in that cycle.
  logic       transfer;
  logic       mapped;
  logic       aligned;
  logic       word;
  logic       phase_valid;
  logic       phase_write;
  logic       phase_error;
  logic [2:0] phase_index;

  assign transfer = hsel && htrans[1] && hready;
  assign mapped   = haddr[11:5] == 7'd0;
  assign aligned  = haddr[1:0] == 2'b00;
  assign word     = hsize == 3'b010;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= transfer;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_error <= !(mapped && aligned && word);
      phase_index <= haddr[4:2];
    end
  end

  // ==========================================================================
  // Data phase response
  // ==========================================================================

  logic config_index;
  logic config_hold;
  logic error_response;
  logic error_second;
  logic complete;
  logic write_done;
  logic read_done;

  assign config_index   = phase_index <= INDEX_SLICER;
  assign config_hold    = phase_write && config_index && config_busy;
  assign error_response = phase_valid && phase_error && !logic_reset;

  // Wait while the register file is in reset, then two-cycle ERROR or OKAY
  always_comb begin
    if (!phase_valid) begin
      hreadyout = 1'b1;
    end else if (logic_reset) begin
      hreadyout = 1'b0;
    end else if (phase_error) begin
      hreadyout = error_second;
    end else begin
      hreadyout = !config_hold;
    end
  end

  assign hresp = error_response;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else if (hreadyout) begin
      error_second <= 1'b0;
    end else if (error_response) begin
      error_second <= 1'b1;
    end
  end

  assign complete     = phase_valid && !phase_error && hreadyout;
  assign write_done   = complete && phase_write;
  assign read_done    = complete && !phase_write;
  assign config_write = write_done && config_index;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                         enable;
  logic [1:0]                   block_length;
  logic [1:0]                   constellation;
  logic                         clear_toggle;
  logic [ANGLES*STEP_WIDTH-1:0] step;
  logic [7:0]                   slicer_scale;
  logic [ANGLE_WIDTH-1:0]       angle2_hold;
  logic [ANGLE_WIDTH-1:0]       angle3_hold;
  logic [ANGLE_WIDTH-1:0]       angle0_hold;

  always_ff @(posedge hclk) begin
    if (logic_reset) begin
      enable        <= 1'b0;
      block_length  <= RESET_BLOCK_LENGTH;
      constellation <= QPSK;
      clear_toggle  <= 1'b0;
    end else if (write_done && phase_index == INDEX_CTRL) begin
      enable        <= hwdata[0];
      block_length  <= hwdata[5:4];
      constellation <= hwdata[9:8];
      clear_toggle  <= clear_toggle ^ hwdata[16];
    end
  end

  always_ff @(posedge hclk) begin
    if (logic_reset) begin
      step <= RESET_STEP;
    end else if (write_done && phase_index == INDEX_STEP) begin
      step <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (logic_reset) begin
      slicer_scale <= RESET_SLICER_SCALE;
    end else if (write_done && phase_index == INDEX_SLICER) begin
      slicer_scale <= hwdata[7:0];
    end
  end

  assign config_bundle = {clear_toggle, slicer_scale, step, constellation, block_length, enable};

  // ==========================================================================
  // Snapshot and angle holding registers
  // ==========================================================================

  logic [ANGLE_WIDTH-1:0] angle1;
  logic [ANGLE_WIDTH-1:0] angle2;
  logic [ANGLE_WIDTH-1:0] angle3;
  logic [ANGLE_WIDTH-1:0] angle0;
  logic [COUNT_WIDTH-1:0] update_count;
  logic [COUNT_WIDTH-1:0] dropped_count;

  assign {dropped_count, update_count, angle0, angle3, angle2, angle1} = snapshot;

  // A read of ANGLE1 copies the other three angles of the same snapshot
  always_ff @(posedge hclk) begin
    if (logic_reset) begin
      angle2_hold <= '0;
      angle3_hold <= '0;
      angle0_hold <= '0;
    end else if (read_done && phase_index == INDEX_ANGLE1) begin
      angle2_hold <= angle2;
      angle3_hold <= angle3;
      angle0_hold <= angle0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] angle1_word;
  logic [31:0] angle2_word;
  logic [31:0] angle3_word;
  logic [31:0] angle0_word;
  logic [31:0] read_data;

  assign angle1_word = 32'(signed'(angle1));
  assign angle2_word = 32'(signed'(angle2_hold));
  assign angle3_word = 32'(signed'(angle3_hold));
  assign angle0_word = 32'(signed'(angle0_hold));

  always_comb begin
    case (phase_index)
      INDEX_CTRL:   read_data = {22'd0, constellation, 2'd0, block_length, 3'd0, enable};
      INDEX_STEP:   read_data = step;
      INDEX_SLICER: read_data = {24'd0, slicer_scale};
      INDEX_STATUS: read_data = {dropped_count, update_count};
      INDEX_ANGLE1: read_data = angle1_word;
      INDEX_ANGLE2: read_data = angle2_word;
      INDEX_ANGLE3: read_data = angle3_word;
      INDEX_ANGLE0: read_data = angle0_word;
    endcase
  end

  assign hrdata = read_done ? read_data : 32'd0;

endmodule
