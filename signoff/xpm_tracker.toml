# ============================================================================
# xpm_tracker.toml  Sign-off of the tracker top level
# ============================================================================
include = "signoff/xpm_tracker.limits.toml"
design  = "design.json"

# The top simulates and times eight partitions with its own logic.
patience = 4

[vars]
level     = "build/xpm_tracker"
partition = "build/xpm_partition"

[files]
synth = "$level/1_synth.v"
odb   = "$level/6_final.odb"
gds   = "$level/6_final.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/views/fakeregfile_64x64_signoff.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "xpm_partition"
lef  = "$partition/views/final/xpm_partition.lef"
lib  = { slow = "$partition/views/final/xpm_partition_slow.lib", typical = "$partition/views/final/xpm_partition_typical.lib", fast = "$partition/views/final/xpm_partition_fast.lib" }
gds  = "$partition/6_final.gds"

# ============================================================================
# Modes and port budgets
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/xpm_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpm_tracker.shift.sdc"]

# Scan ports carry no data in mode func, so they take the sideband's budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ============================================================================
# Logic added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_enable stays low in mode func"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme   = "reset"
from     = ["dsp_rst_n"]
to       = ["u_reset_control.u_dsp_reset_sync.first_stage", "u_reset_control.u_dsp_reset_hclk_sync.first_stage"]
reason   = "the raw dsp_rst_n enters one synchronizer on each clock, whose outputs reset the logic (interface definition, resets)"

[[crossing]]
scheme   = "reset"
from     = ["hresetn"]
to       = ["u_reset_control.u_hreset_sync.first_stage", "u_reset_control.u_hreset_dsp_sync.first_stage"]
reason   = "the raw hresetn enters one synchronizer on each clock, whose outputs reset the logic behind the bus front end"

[[crossing]]
scheme   = "other"
from     = ["hresetn"]
to       = ["u_register_slave.phase_valid", "u_register_slave.error_second"]
reason   = "AHB-Lite deasserts HRESETn synchronously to HCLK, so the slave's address phase and error response take it as a synchronous reset on hclk and are clear from the first edge of a reset"

[[crossing]]
scheme   = "other"
from     = ["scan_in"]
to       = ["u_partition_*.scan_in"]
reason   = "scan inputs of the partitions' chains, which capture only in mode shift and are timed there; with scan_enable low the partition reads no scan input (its equivalence check holds scan_enable low)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_sender.request", "u_config_receiver.acknowledge", "u_snapshot_sender.request", "u_snapshot_receiver.acknowledge"]
gated_by = ["u_reset_control.u_dsp_reset_sync.data_out", "u_reset_control.u_hreset_dsp_sync.data_out", "u_reset_control.u_hreset_sync.data_out", "u_reset_control.u_dsp_reset_hclk_sync.data_out"]
reason   = "four-phase request and acknowledge of the configuration and snapshot transfers; each synchronizer is cleared by its side's crossing reset, which comes from the reset synchronizers"

[[crossing]]
scheme   = "qualified"
from     = ["u_config_sender.shadow"]
to       = ["u_config_receiver.bundle", "u_config_receiver.clear", "u_config_receiver.length_changed"]
reason   = "the configuration bundle is held in the sender's shadow register while the request is high, and the receiver loads it only on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_snapshot_sender.shadow"]
to       = ["u_snapshot_receiver.snapshot"]
reason   = "the snapshot is held in the sender's shadow register while the request is high, and the receiver loads it only on the synchronized request"

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "AHB-Lite burst and protection control, which a slave of single-word registers does not need"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so NONSEQ and SEQ are served alike (interface definition, responses)"

# ============================================================================
# Supply feed points
# ============================================================================
# The bump sites on M9, each rail every 50 um (specification, section 10).
[power]
# begin bump sources (written by scripts/bump_sources.py)
sources.VDD = [
  ["M9", 13.816, 5.680], ["M9", 13.816, 11.680], ["M9", 13.816, 17.680], ["M9", 67.816, 5.680],
  ["M9", 67.816, 11.680], ["M9", 67.816, 17.680], ["M9", 121.816, 5.680], ["M9", 121.816, 11.680],
  ["M9", 121.816, 17.680], ["M9", 111.016, 5.680], ["M9", 111.016, 11.680], ["M9", 111.016, 17.680],
  ["M9", 165.016, 5.680], ["M9", 165.016, 11.680], ["M9", 165.016, 17.680], ["M9", 219.016, 5.680],
  ["M9", 219.016, 11.680], ["M9", 219.016, 17.680], ["M9", 13.816, 55.680], ["M9", 13.816, 61.680],
  ["M9", 13.816, 67.680], ["M9", 67.816, 55.680], ["M9", 67.816, 61.680], ["M9", 67.816, 67.680],
  ["M9", 121.816, 55.680], ["M9", 121.816, 61.680], ["M9", 121.816, 67.680], ["M9", 111.016, 55.680],
  ["M9", 111.016, 61.680], ["M9", 111.016, 67.680], ["M9", 165.016, 55.680], ["M9", 165.016, 61.680],
  ["M9", 165.016, 67.680], ["M9", 219.016, 55.680], ["M9", 219.016, 61.680], ["M9", 219.016, 67.680],
  ["M9", 13.816, 105.680], ["M9", 13.816, 111.680], ["M9", 13.816, 117.680], ["M9", 67.816, 105.680],
  ["M9", 67.816, 111.680], ["M9", 67.816, 117.680], ["M9", 121.816, 105.680], ["M9", 121.816, 111.680],
  ["M9", 121.816, 117.680], ["M9", 111.016, 105.680], ["M9", 111.016, 111.680], ["M9", 111.016, 117.680],
  ["M9", 165.016, 105.680], ["M9", 165.016, 111.680], ["M9", 165.016, 117.680], ["M9", 219.016, 105.680],
  ["M9", 219.016, 111.680], ["M9", 219.016, 117.680], ["M9", 13.816, 155.680], ["M9", 13.816, 161.680],
  ["M9", 13.816, 167.680], ["M9", 67.816, 155.680], ["M9", 67.816, 161.680], ["M9", 67.816, 167.680],
  ["M9", 121.816, 155.680], ["M9", 121.816, 161.680], ["M9", 121.816, 167.680], ["M9", 111.016, 155.680],
  ["M9", 111.016, 161.680], ["M9", 111.016, 167.680], ["M9", 165.016, 155.680], ["M9", 165.016, 161.680],
  ["M9", 165.016, 167.680], ["M9", 219.016, 155.680], ["M9", 219.016, 161.680], ["M9", 219.016, 167.680],
  ["M9", 13.816, 205.680], ["M9", 13.816, 211.680], ["M9", 13.816, 217.680], ["M9", 67.816, 205.680],
  ["M9", 67.816, 211.680], ["M9", 67.816, 217.680], ["M9", 121.816, 205.680], ["M9", 121.816, 211.680],
  ["M9", 121.816, 217.680], ["M9", 111.016, 205.680], ["M9", 111.016, 211.680], ["M9", 111.016, 217.680],
  ["M9", 165.016, 205.680], ["M9", 165.016, 211.680], ["M9", 165.016, 217.680], ["M9", 219.016, 205.680],
  ["M9", 219.016, 211.680], ["M9", 219.016, 217.680], ["M9", 13.816, 255.680], ["M9", 13.816, 261.680],
  ["M9", 13.816, 267.680], ["M9", 67.816, 255.680], ["M9", 67.816, 261.680], ["M9", 67.816, 267.680],
  ["M9", 121.816, 255.680], ["M9", 121.816, 261.680], ["M9", 121.816, 267.680], ["M9", 111.016, 255.680],
  ["M9", 111.016, 261.680], ["M9", 111.016, 267.680], ["M9", 165.016, 255.680], ["M9", 165.016, 261.680],
  ["M9", 165.016, 267.680], ["M9", 219.016, 255.680], ["M9", 219.016, 261.680], ["M9", 219.016, 267.680],
  ["M9", 13.816, 305.680], ["M9", 13.816, 311.680], ["M9", 13.816, 317.680], ["M9", 67.816, 305.680],
  ["M9", 67.816, 311.680], ["M9", 67.816, 317.680], ["M9", 121.816, 305.680], ["M9", 121.816, 311.680],
  ["M9", 121.816, 317.680], ["M9", 111.016, 305.680], ["M9", 111.016, 311.680], ["M9", 111.016, 317.680],
  ["M9", 165.016, 305.680], ["M9", 165.016, 311.680], ["M9", 165.016, 317.680], ["M9", 219.016, 305.680],
  ["M9", 219.016, 311.680], ["M9", 219.016, 317.680], ["M9", 13.816, 355.680], ["M9", 13.816, 361.680],
  ["M9", 13.816, 367.680], ["M9", 67.816, 355.680], ["M9", 67.816, 361.680], ["M9", 67.816, 367.680],
  ["M9", 121.816, 355.680], ["M9", 121.816, 361.680], ["M9", 121.816, 367.680], ["M9", 111.016, 355.680],
  ["M9", 111.016, 361.680], ["M9", 111.016, 367.680], ["M9", 165.016, 355.680], ["M9", 165.016, 361.680],
  ["M9", 165.016, 367.680], ["M9", 219.016, 355.680], ["M9", 219.016, 361.680], ["M9", 219.016, 367.680],
  ["M9", 13.816, 405.680], ["M9", 13.816, 411.680], ["M9", 13.816, 417.680], ["M9", 67.816, 405.680],
  ["M9", 67.816, 411.680], ["M9", 67.816, 417.680], ["M9", 121.816, 405.680], ["M9", 121.816, 411.680],
  ["M9", 121.816, 417.680], ["M9", 111.016, 405.680], ["M9", 111.016, 411.680], ["M9", 111.016, 417.680],
  ["M9", 165.016, 405.680], ["M9", 165.016, 411.680], ["M9", 165.016, 417.680], ["M9", 219.016, 405.680],
  ["M9", 219.016, 411.680], ["M9", 219.016, 417.680],
]
sources.VSS = [
  ["M9", 40.816, 5.680], ["M9", 40.816, 11.680], ["M9", 40.816, 17.680], ["M9", 94.816, 5.680],
  ["M9", 94.816, 11.680], ["M9", 94.816, 17.680], ["M9", 84.016, 5.680], ["M9", 84.016, 11.680],
  ["M9", 84.016, 17.680], ["M9", 148.816, 5.680], ["M9", 148.816, 11.680], ["M9", 148.816, 17.680],
  ["M9", 138.016, 5.680], ["M9", 138.016, 11.680], ["M9", 138.016, 17.680], ["M9", 192.016, 5.680],
  ["M9", 192.016, 11.680], ["M9", 192.016, 17.680], ["M9", 246.016, 5.680], ["M9", 246.016, 11.680],
  ["M9", 246.016, 17.680], ["M9", 235.216, 5.680], ["M9", 235.216, 11.680], ["M9", 235.216, 17.680],
  ["M9", 40.816, 55.680], ["M9", 40.816, 61.680], ["M9", 40.816, 67.680], ["M9", 94.816, 55.680],
  ["M9", 94.816, 61.680], ["M9", 94.816, 67.680], ["M9", 84.016, 55.680], ["M9", 84.016, 61.680],
  ["M9", 84.016, 67.680], ["M9", 148.816, 55.680], ["M9", 148.816, 61.680], ["M9", 148.816, 67.680],
  ["M9", 138.016, 55.680], ["M9", 138.016, 61.680], ["M9", 138.016, 67.680], ["M9", 192.016, 55.680],
  ["M9", 192.016, 61.680], ["M9", 192.016, 67.680], ["M9", 246.016, 55.680], ["M9", 246.016, 61.680],
  ["M9", 246.016, 67.680], ["M9", 235.216, 55.680], ["M9", 235.216, 61.680], ["M9", 235.216, 67.680],
  ["M9", 40.816, 105.680], ["M9", 40.816, 111.680], ["M9", 40.816, 117.680], ["M9", 94.816, 105.680],
  ["M9", 94.816, 111.680], ["M9", 94.816, 117.680], ["M9", 84.016, 105.680], ["M9", 84.016, 111.680],
  ["M9", 84.016, 117.680], ["M9", 148.816, 105.680], ["M9", 148.816, 111.680], ["M9", 148.816, 117.680],
  ["M9", 138.016, 105.680], ["M9", 138.016, 111.680], ["M9", 138.016, 117.680], ["M9", 192.016, 105.680],
  ["M9", 192.016, 111.680], ["M9", 192.016, 117.680], ["M9", 246.016, 105.680], ["M9", 246.016, 111.680],
  ["M9", 246.016, 117.680], ["M9", 235.216, 105.680], ["M9", 235.216, 111.680], ["M9", 235.216, 117.680],
  ["M9", 40.816, 155.680], ["M9", 40.816, 161.680], ["M9", 40.816, 167.680], ["M9", 94.816, 155.680],
  ["M9", 94.816, 161.680], ["M9", 94.816, 167.680], ["M9", 84.016, 155.680], ["M9", 84.016, 161.680],
  ["M9", 84.016, 167.680], ["M9", 148.816, 155.680], ["M9", 148.816, 161.680], ["M9", 148.816, 167.680],
  ["M9", 138.016, 155.680], ["M9", 138.016, 161.680], ["M9", 138.016, 167.680], ["M9", 192.016, 155.680],
  ["M9", 192.016, 161.680], ["M9", 192.016, 167.680], ["M9", 246.016, 155.680], ["M9", 246.016, 161.680],
  ["M9", 246.016, 167.680], ["M9", 235.216, 155.680], ["M9", 235.216, 161.680], ["M9", 235.216, 167.680],
  ["M9", 40.816, 205.680], ["M9", 40.816, 211.680], ["M9", 40.816, 217.680], ["M9", 94.816, 205.680],
  ["M9", 94.816, 211.680], ["M9", 94.816, 217.680], ["M9", 84.016, 205.680], ["M9", 84.016, 211.680],
  ["M9", 84.016, 217.680], ["M9", 148.816, 205.680], ["M9", 148.816, 211.680], ["M9", 148.816, 217.680],
  ["M9", 138.016, 205.680], ["M9", 138.016, 211.680], ["M9", 138.016, 217.680], ["M9", 192.016, 205.680],
  ["M9", 192.016, 211.680], ["M9", 192.016, 217.680], ["M9", 246.016, 205.680], ["M9", 246.016, 211.680],
  ["M9", 246.016, 217.680], ["M9", 235.216, 205.680], ["M9", 235.216, 211.680], ["M9", 235.216, 217.680],
  ["M9", 40.816, 255.680], ["M9", 40.816, 261.680], ["M9", 40.816, 267.680], ["M9", 94.816, 255.680],
  ["M9", 94.816, 261.680], ["M9", 94.816, 267.680], ["M9", 84.016, 255.680], ["M9", 84.016, 261.680],
  ["M9", 84.016, 267.680], ["M9", 148.816, 255.680], ["M9", 148.816, 261.680], ["M9", 148.816, 267.680],
  ["M9", 138.016, 255.680], ["M9", 138.016, 261.680], ["M9", 138.016, 267.680], ["M9", 192.016, 255.680],
  ["M9", 192.016, 261.680], ["M9", 192.016, 267.680], ["M9", 246.016, 255.680], ["M9", 246.016, 261.680],
  ["M9", 246.016, 267.680], ["M9", 235.216, 255.680], ["M9", 235.216, 261.680], ["M9", 235.216, 267.680],
  ["M9", 40.816, 305.680], ["M9", 40.816, 311.680], ["M9", 40.816, 317.680], ["M9", 94.816, 305.680],
  ["M9", 94.816, 311.680], ["M9", 94.816, 317.680], ["M9", 84.016, 305.680], ["M9", 84.016, 311.680],
  ["M9", 84.016, 317.680], ["M9", 148.816, 305.680], ["M9", 148.816, 311.680], ["M9", 148.816, 317.680],
  ["M9", 138.016, 305.680], ["M9", 138.016, 311.680], ["M9", 138.016, 317.680], ["M9", 192.016, 305.680],
  ["M9", 192.016, 311.680], ["M9", 192.016, 317.680], ["M9", 246.016, 305.680], ["M9", 246.016, 311.680],
  ["M9", 246.016, 317.680], ["M9", 235.216, 305.680], ["M9", 235.216, 311.680], ["M9", 235.216, 317.680],
  ["M9", 40.816, 355.680], ["M9", 40.816, 361.680], ["M9", 40.816, 367.680], ["M9", 94.816, 355.680],
  ["M9", 94.816, 361.680], ["M9", 94.816, 367.680], ["M9", 84.016, 355.680], ["M9", 84.016, 361.680],
  ["M9", 84.016, 367.680], ["M9", 148.816, 355.680], ["M9", 148.816, 361.680], ["M9", 148.816, 367.680],
  ["M9", 138.016, 355.680], ["M9", 138.016, 361.680], ["M9", 138.016, 367.680], ["M9", 192.016, 355.680],
  ["M9", 192.016, 361.680], ["M9", 192.016, 367.680], ["M9", 246.016, 355.680], ["M9", 246.016, 361.680],
  ["M9", 246.016, 367.680], ["M9", 235.216, 355.680], ["M9", 235.216, 361.680], ["M9", 235.216, 367.680],
  ["M9", 40.816, 405.680], ["M9", 40.816, 411.680], ["M9", 40.816, 417.680], ["M9", 94.816, 405.680],
  ["M9", 94.816, 411.680], ["M9", 94.816, 417.680], ["M9", 84.016, 405.680], ["M9", 84.016, 411.680],
  ["M9", 84.016, 417.680], ["M9", 148.816, 405.680], ["M9", 148.816, 411.680], ["M9", 148.816, 417.680],
  ["M9", 138.016, 405.680], ["M9", 138.016, 411.680], ["M9", 138.016, 417.680], ["M9", 192.016, 405.680],
  ["M9", 192.016, 411.680], ["M9", 192.016, 417.680], ["M9", 246.016, 405.680], ["M9", 246.016, 411.680],
  ["M9", 246.016, 417.680], ["M9", 235.216, 405.680], ["M9", 235.216, 411.680], ["M9", 235.216, 417.680],
]
# end bump sources
