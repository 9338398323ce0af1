// ============================================================================
// xpm_tracker.sv  XPM polarization tracker, eight partitions and band
// ============================================================================

module xpm_tracker
  import xpm_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,

  input  logic [511:0] sym_in_data,
  input  logic         sym_in_valid,
  input  logic         sym_in_start,

  output logic [511:0] sym_out_data,
  output logic         sym_out_valid,
  output logic         sym_out_start,

  input  logic         sb_hold,
  input  logic         sb_clear,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_enable,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic dsp_crossing_reset;
  logic dsp_config_reset;
  logic datapath_reset;
  logic band_reset;
  logic hclk_logic_reset;
  logic hclk_crossing_reset;
  logic config_load;

  xpm_reset_control u_reset_control (
    .dsp_clk             (dsp_clk),
    .hclk                (hclk),
    .dsp_rst_n           (dsp_rst_n),
    .hresetn             (hresetn),
    .config_load         (config_load),
    .dsp_crossing_reset  (dsp_crossing_reset),
    .dsp_config_reset    (dsp_config_reset),
    .datapath_reset      (datapath_reset),
    .band_reset          (band_reset),
    .hclk_logic_reset    (hclk_logic_reset),
    .hclk_crossing_reset (hclk_crossing_reset)
  );

  // ==========================================================================
  // AHB-Lite slave and register file, hclk
  // ==========================================================================

  logic                           config_busy;
  logic                           config_write;
  logic [CONFIG_BUNDLE_WIDTH-1:0] config_bundle;
  logic [SNAPSHOT_WIDTH-1:0]      snapshot;

  xpm_register_slave u_register_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .logic_reset   (hclk_logic_reset),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .config_busy   (config_busy),
    .config_write  (config_write),
    .config_bundle (config_bundle),
    .snapshot      (snapshot)
  );

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================

  logic                           config_request;
  logic                           config_acknowledge;
  logic [CONFIG_BUNDLE_WIDTH-1:0] config_shadow;
  logic                           config_updated;
  logic                           config_clear;
  logic                           block_length_change;
  logic                           framing_restart;
  logic [1:0]                     framing_block_length;
  logic                           enable;
  logic [1:0]                     block_length;
  logic [ANGLES*STEP_WIDTH-1:0]   step;
  logic                           config_enable;
  logic [1:0]                     config_block_length;
  logic [1:0]                     config_constellation;
  logic [7:0]                     config_slicer_scale;

  xpm_config_sender u_config_sender (
    .clk            (hclk),
    .crossing_reset (hclk_crossing_reset),
    .config_write   (config_write),
    .config_bundle  (config_bundle),
    .busy           (config_busy),
    .request        (config_request),
    .shadow         (config_shadow),
    .acknowledge    (config_acknowledge)
  );

  xpm_config_receiver u_config_receiver (
    .clk                  (dsp_clk),
    .crossing_reset       (dsp_crossing_reset),
    .config_reset         (dsp_config_reset),
    .request              (config_request),
    .shadow               (config_shadow),
    .acknowledge          (config_acknowledge),
    .load                 (config_load),
    .updated              (config_updated),
    .clear                (config_clear),
    .block_length_change  (block_length_change),
    .framing_restart      (framing_restart),
    .framing_block_length (framing_block_length),
    .enable               (enable),
    .block_length         (block_length),
    .step                 (step),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale)
  );

  // ==========================================================================
  // Band pin registers and root clock gate
  // ==========================================================================

  logic band_valid;
  logic band_start;
  logic band_hold;
  logic band_clear;
  logic band_clk;

  always_ff @(posedge dsp_clk) begin
    band_valid <= sym_in_valid;
    band_start <= sym_in_start;
    band_hold  <= sb_hold;
    band_clear <= sb_clear;
  end

  xpm_band_activity u_band_activity (
    .dsp_clk        (dsp_clk),
    .scan_enable    (scan_enable),
    .datapath_reset (datapath_reset),
    .band_reset     (band_reset),
    .symbol_valid   (band_valid),
    .sideband_clear (band_clear),
    .config_updated (config_updated),
    .gated_clk      (band_clk)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [PARTITIONS*ANGLES*GW-1:0] gradient_data;
  logic [PARTITIONS-1:0]           gradient_valid;
  logic [MATRIX_WIDTH-1:0]         matrix_data;
  logic                            matrix_valid;

  xpm_partition u_partition_0 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[63:0]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[63:0]),
    .gradient_data        (gradient_data[63:0]),
    .gradient_valid       (gradient_valid[0]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  xpm_partition u_partition_1 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[127:64]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[127:64]),
    .gradient_data        (gradient_data[127:64]),
    .gradient_valid       (gradient_valid[1]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  xpm_partition u_partition_2 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[191:128]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[191:128]),
    .gradient_data        (gradient_data[191:128]),
    .gradient_valid       (gradient_valid[2]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  xpm_partition u_partition_3 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[255:192]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[255:192]),
    .gradient_data        (gradient_data[255:192]),
    .gradient_valid       (gradient_valid[3]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  xpm_partition u_partition_4 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[319:256]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[319:256]),
    .gradient_data        (gradient_data[319:256]),
    .gradient_valid       (gradient_valid[4]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

  xpm_partition u_partition_5 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[383:320]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[383:320]),
    .gradient_data        (gradient_data[383:320]),
    .gradient_valid       (gradient_valid[5]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20])
  );

  xpm_partition u_partition_6 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[447:384]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[447:384]),
    .gradient_data        (gradient_data[447:384]),
    .gradient_valid       (gradient_valid[6]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24])
  );

  xpm_partition u_partition_7 (
    .dsp_clk              (dsp_clk),
    .dsp_reset            (datapath_reset),
    .sym_in_data          (sym_in_data[511:448]),
    .sym_in_valid         (sym_in_valid),
    .sym_in_start         (sym_in_start),
    .sym_out_data         (sym_out_data[511:448]),
    .gradient_data        (gradient_data[511:448]),
    .gradient_valid       (gradient_valid[7]),
    .matrix_data          (matrix_data),
    .matrix_valid         (matrix_valid),
    .config_enable        (config_enable),
    .config_block_length  (config_block_length),
    .config_constellation (config_constellation),
    .config_slicer_scale  (config_slicer_scale),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28])
  );

  // ==========================================================================
  // Update loop, edges 8 to 19
  // ==========================================================================

  // Half angles theta1, theta1 + theta0, theta1 - theta0, theta2 and theta3,
  // the first three also negated
  localparam int HALF_ANGLES    = 5;
  localparam int NEGATED_ANGLES = 3;

  logic [ANGLES*TOTAL_GRADIENT_WIDTH-1:0] total_gradient;
  logic                                   total_valid;
  logic [ANGLES*ANGLE_WIDTH-1:0]          angle;
  logic [2*ANGLE_WIDTH-1:0]               angle_sum;
  logic [COUNT_WIDTH-1:0]                 update_count;
  logic                                   angle_changed;
  logic [HALF_ANGLES*COEFF_WIDTH-1:0]     cosine;
  logic [HALF_ANGLES*COEFF_WIDTH-1:0]     sine;
  logic [NEGATED_ANGLES*COEFF_WIDTH-1:0]  negated_cosine;
  logic [NEGATED_ANGLES*COEFF_WIDTH-1:0]  negated_sine;
  logic                                   trigonometry_valid;
  logic                                   angle_clear;

  assign angle_clear = band_clear || config_clear;

  xpm_gradient_reduction u_gradient_reduction (
    .clk            (band_clk),
    .reset          (band_reset),
    .gradient_data  (gradient_data),
    .gradient_valid (gradient_valid),
    .total_gradient (total_gradient),
    .total_valid    (total_valid)
  );

  xpm_angle_update u_angle_update (
    .clk                 (band_clk),
    .reset               (band_reset),
    .total_gradient      (total_gradient),
    .total_valid         (total_valid),
    .step                (step),
    .enable              (enable),
    .hold                (band_hold),
    .clear               (angle_clear),
    .block_length_change (block_length_change),
    .angle               (angle),
    .angle_sum           (angle_sum),
    .update_count        (update_count),
    .angle_changed       (angle_changed)
  );

  xpm_sine_cosine u_sine_cosine (
    .clk            (band_clk),
    .reset          (band_reset),
    .angle          (angle[3*ANGLE_WIDTH-1:0]),
    .angle_sum      (angle_sum),
    .angle_valid    (angle_changed),
    .cosine         (cosine),
    .sine           (sine),
    .negated_cosine (negated_cosine),
    .negated_sine   (negated_sine),
    .valid          (trigonometry_valid)
  );

  xpm_matrix_build u_matrix_build (
    .clk            (band_clk),
    .reset          (band_reset),
    .cosine         (cosine),
    .sine           (sine),
    .negated_cosine (negated_cosine),
    .negated_sine   (negated_sine),
    .valid          (trigonometry_valid),
    .matrix_data    (matrix_data),
    .matrix_valid   (matrix_valid)
  );

  // ==========================================================================
  // Framing copy and output valid
  // ==========================================================================

  logic [COUNT_WIDTH-1:0] dropped_count;

  xpm_band_framing u_band_framing (
    .clk           (band_clk),
    .reset         (band_reset),
    .restart       (framing_restart),
    .symbol_valid  (band_valid),
    .symbol_start  (band_start),
    .block_length  (framing_block_length),
    .dropped_count (dropped_count)
  );

  xpm_valid_delay u_valid_delay (
    .clk           (band_clk),
    .reset         (band_reset),
    .restart       (block_length_change),
    .symbol_valid  (band_valid),
    .symbol_start  (band_start),
    .block_length  (block_length),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start)
  );

  // ==========================================================================
  // Snapshot crossing
  // ==========================================================================

  logic                      snapshot_request;
  logic                      snapshot_acknowledge;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_shadow;

  xpm_snapshot_sender u_snapshot_sender (
    .clk            (dsp_clk),
    .crossing_reset (dsp_crossing_reset),
    .snapshot       ({dropped_count, update_count, angle}),
    .request        (snapshot_request),
    .shadow         (snapshot_shadow),
    .acknowledge    (snapshot_acknowledge)
  );

  xpm_snapshot_receiver u_snapshot_receiver (
    .clk            (hclk),
    .crossing_reset (hclk_crossing_reset),
    .request        (snapshot_request),
    .shadow         (snapshot_shadow),
    .acknowledge    (snapshot_acknowledge),
    .snapshot       (snapshot)
  );

  // ==========================================================================
  // Band scan chains, stitched by the flow
  // ==========================================================================

  assign scan_out[35:32] = 4'd0;

endmodule
