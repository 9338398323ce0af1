{
  "top": "xpm_tracker",
  "files": [
    "rtl/xpm_pkg.sv",
    "rtl/xpm_angle_update.sv",
    "rtl/xpm_band_activity.sv",
    "rtl/xpm_band_framing.sv",
    "rtl/xpm_block_accumulator.sv",
    "rtl/xpm_clock_gate.sv",
    "rtl/xpm_coefficient_register.sv",
    "rtl/xpm_config_receiver.sv",
    "rtl/xpm_config_sender.sv",
    "rtl/xpm_delay_line.sv",
    "rtl/xpm_estimation_lane.sv",
    "rtl/xpm_framing.sv",
    "rtl/xpm_gradient.sv",
    "rtl/xpm_gradient_reduction.sv",
    "rtl/xpm_matrix_build.sv",
    "rtl/xpm_partition.sv",
    "rtl/xpm_register_slave.sv",
    "rtl/xpm_reset_control.sv",
    "rtl/xpm_rotation.sv",
    "rtl/xpm_sine_cosine.sv",
    "rtl/xpm_slicer.sv",
    "rtl/xpm_snapshot_receiver.sv",
    "rtl/xpm_snapshot_sender.sv",
    "rtl/xpm_sram_64x64.sv",
    "rtl/xpm_sync.sv",
    "rtl/xpm_tracker.sv",
    "rtl/xpm_valid_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk",    "period_ns": 2.5,   "target_ns": 2.5}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "xpm_tracker_tb",
    "files": ["tb/xpm_tb_pkg.sv", "tb/xpm_tracker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=block4",
      "+test=block8",
      "+test=framing",
      "+test=sideband",
      "+test=idle_gaps",
      "+test=registers",
      "+test=resets",
      "+test=crossing",
      "+test=reset_random",
      "+test=config_changes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpm_model.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "rtl/models/fakeregfile_64x64.sv"},
    {"name": "xpm_partition",     "model": "rtl/xpm_partition.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/xpm_tracker.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
