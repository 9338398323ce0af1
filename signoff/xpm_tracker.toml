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

[[allow]]
what   = "unread_input"
names  = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field lies above bit 23, and unused bits ignore writes (interface definition, register map)"

# ============================================================================
# Supply feed points
# ============================================================================
# The bump sites on M9, each rail every 50 um (specification, section 10).
[power]
# begin bump sources (written by scripts/bump_sources.py)
sources.VDD = [
  ["M9", 24.616, 19.000], ["M9", 24.616, 25.000], ["M9", 24.616, 31.000], ["M9", 78.616, 19.000],
  ["M9", 78.616, 25.000], ["M9", 78.616, 31.000], ["M9", 67.816, 19.000], ["M9", 67.816, 25.000],
  ["M9", 67.816, 31.000], ["M9", 132.616, 19.000], ["M9", 132.616, 25.000], ["M9", 132.616, 31.000],
  ["M9", 121.816, 19.000], ["M9", 121.816, 25.000], ["M9", 121.816, 31.000], ["M9", 175.816, 19.000],
  ["M9", 175.816, 25.000], ["M9", 175.816, 31.000], ["M9", 229.816, 19.000], ["M9", 229.816, 25.000],
  ["M9", 229.816, 31.000], ["M9", 219.016, 19.000], ["M9", 219.016, 25.000], ["M9", 219.016, 31.000],
  ["M9", 24.616, 69.000], ["M9", 24.616, 75.000], ["M9", 24.616, 81.000], ["M9", 78.616, 69.000],
  ["M9", 78.616, 75.000], ["M9", 78.616, 81.000], ["M9", 67.816, 69.000], ["M9", 67.816, 75.000],
  ["M9", 67.816, 81.000], ["M9", 132.616, 69.000], ["M9", 132.616, 75.000], ["M9", 132.616, 81.000],
  ["M9", 121.816, 69.000], ["M9", 121.816, 75.000], ["M9", 121.816, 81.000], ["M9", 175.816, 69.000],
  ["M9", 175.816, 75.000], ["M9", 175.816, 81.000], ["M9", 229.816, 69.000], ["M9", 229.816, 75.000],
  ["M9", 229.816, 81.000], ["M9", 219.016, 69.000], ["M9", 219.016, 75.000], ["M9", 219.016, 81.000],
  ["M9", 24.616, 119.000], ["M9", 24.616, 125.000], ["M9", 24.616, 131.000], ["M9", 78.616, 119.000],
  ["M9", 78.616, 125.000], ["M9", 78.616, 131.000], ["M9", 67.816, 119.000], ["M9", 67.816, 125.000],
  ["M9", 67.816, 131.000], ["M9", 132.616, 119.000], ["M9", 132.616, 125.000], ["M9", 132.616, 131.000],
  ["M9", 121.816, 119.000], ["M9", 121.816, 125.000], ["M9", 121.816, 131.000], ["M9", 175.816, 119.000],
  ["M9", 175.816, 125.000], ["M9", 175.816, 131.000], ["M9", 229.816, 119.000], ["M9", 229.816, 125.000],
  ["M9", 229.816, 131.000], ["M9", 219.016, 119.000], ["M9", 219.016, 125.000], ["M9", 219.016, 131.000],
  ["M9", 24.616, 169.000], ["M9", 24.616, 175.000], ["M9", 24.616, 181.000], ["M9", 78.616, 169.000],
  ["M9", 78.616, 175.000], ["M9", 78.616, 181.000], ["M9", 67.816, 169.000], ["M9", 67.816, 175.000],
  ["M9", 67.816, 181.000], ["M9", 132.616, 169.000], ["M9", 132.616, 175.000], ["M9", 132.616, 181.000],
  ["M9", 121.816, 169.000], ["M9", 121.816, 175.000], ["M9", 121.816, 181.000], ["M9", 175.816, 169.000],
  ["M9", 175.816, 175.000], ["M9", 175.816, 181.000], ["M9", 229.816, 169.000], ["M9", 229.816, 175.000],
  ["M9", 229.816, 181.000], ["M9", 219.016, 169.000], ["M9", 219.016, 175.000], ["M9", 219.016, 181.000],
  ["M9", 24.616, 219.000], ["M9", 24.616, 225.000], ["M9", 24.616, 231.000], ["M9", 78.616, 219.000],
  ["M9", 78.616, 225.000], ["M9", 78.616, 231.000], ["M9", 67.816, 219.000], ["M9", 67.816, 225.000],
  ["M9", 67.816, 231.000], ["M9", 132.616, 219.000], ["M9", 132.616, 225.000], ["M9", 132.616, 231.000],
  ["M9", 121.816, 219.000], ["M9", 121.816, 225.000], ["M9", 121.816, 231.000], ["M9", 175.816, 219.000],
  ["M9", 175.816, 225.000], ["M9", 175.816, 231.000], ["M9", 229.816, 219.000], ["M9", 229.816, 225.000],
  ["M9", 229.816, 231.000], ["M9", 219.016, 219.000], ["M9", 219.016, 225.000], ["M9", 219.016, 231.000],
  ["M9", 24.616, 269.000], ["M9", 24.616, 275.000], ["M9", 24.616, 281.000], ["M9", 78.616, 269.000],
  ["M9", 78.616, 275.000], ["M9", 78.616, 281.000], ["M9", 67.816, 269.000], ["M9", 67.816, 275.000],
  ["M9", 67.816, 281.000], ["M9", 132.616, 269.000], ["M9", 132.616, 275.000], ["M9", 132.616, 281.000],
  ["M9", 121.816, 269.000], ["M9", 121.816, 275.000], ["M9", 121.816, 281.000], ["M9", 175.816, 269.000],
  ["M9", 175.816, 275.000], ["M9", 175.816, 281.000], ["M9", 229.816, 269.000], ["M9", 229.816, 275.000],
  ["M9", 229.816, 281.000], ["M9", 219.016, 269.000], ["M9", 219.016, 275.000], ["M9", 219.016, 281.000],
  ["M9", 24.616, 319.000], ["M9", 24.616, 325.000], ["M9", 24.616, 331.000], ["M9", 78.616, 319.000],
  ["M9", 78.616, 325.000], ["M9", 78.616, 331.000], ["M9", 67.816, 319.000], ["M9", 67.816, 325.000],
  ["M9", 67.816, 331.000], ["M9", 132.616, 319.000], ["M9", 132.616, 325.000], ["M9", 132.616, 331.000],
  ["M9", 121.816, 319.000], ["M9", 121.816, 325.000], ["M9", 121.816, 331.000], ["M9", 175.816, 319.000],
  ["M9", 175.816, 325.000], ["M9", 175.816, 331.000], ["M9", 229.816, 319.000], ["M9", 229.816, 325.000],
  ["M9", 229.816, 331.000], ["M9", 219.016, 319.000], ["M9", 219.016, 325.000], ["M9", 219.016, 331.000],
  ["M9", 24.616, 369.000], ["M9", 24.616, 375.000], ["M9", 24.616, 381.000], ["M9", 78.616, 369.000],
  ["M9", 78.616, 375.000], ["M9", 78.616, 381.000], ["M9", 67.816, 369.000], ["M9", 67.816, 375.000],
  ["M9", 67.816, 381.000], ["M9", 132.616, 369.000], ["M9", 132.616, 375.000], ["M9", 132.616, 381.000],
  ["M9", 121.816, 369.000], ["M9", 121.816, 375.000], ["M9", 121.816, 381.000], ["M9", 175.816, 369.000],
  ["M9", 175.816, 375.000], ["M9", 175.816, 381.000], ["M9", 229.816, 369.000], ["M9", 229.816, 375.000],
  ["M9", 229.816, 381.000], ["M9", 219.016, 369.000], ["M9", 219.016, 375.000], ["M9", 219.016, 381.000],
]
sources.VSS = [
  ["M9", 51.616, 44.000], ["M9", 51.616, 50.000], ["M9", 51.616, 56.000], ["M9", 105.616, 44.000],
  ["M9", 105.616, 50.000], ["M9", 105.616, 56.000], ["M9", 94.816, 44.000], ["M9", 94.816, 50.000],
  ["M9", 94.816, 56.000], ["M9", 148.816, 44.000], ["M9", 148.816, 50.000], ["M9", 148.816, 56.000],
  ["M9", 202.816, 44.000], ["M9", 202.816, 50.000], ["M9", 202.816, 56.000], ["M9", 192.016, 44.000],
  ["M9", 192.016, 50.000], ["M9", 192.016, 56.000], ["M9", 256.816, 44.000], ["M9", 256.816, 50.000],
  ["M9", 256.816, 56.000], ["M9", 246.016, 44.000], ["M9", 246.016, 50.000], ["M9", 246.016, 56.000],
  ["M9", 51.616, 94.000], ["M9", 51.616, 100.000], ["M9", 51.616, 106.000], ["M9", 105.616, 94.000],
  ["M9", 105.616, 100.000], ["M9", 105.616, 106.000], ["M9", 94.816, 94.000], ["M9", 94.816, 100.000],
  ["M9", 94.816, 106.000], ["M9", 148.816, 94.000], ["M9", 148.816, 100.000], ["M9", 148.816, 106.000],
  ["M9", 202.816, 94.000], ["M9", 202.816, 100.000], ["M9", 202.816, 106.000], ["M9", 192.016, 94.000],
  ["M9", 192.016, 100.000], ["M9", 192.016, 106.000], ["M9", 256.816, 94.000], ["M9", 256.816, 100.000],
  ["M9", 256.816, 106.000], ["M9", 246.016, 94.000], ["M9", 246.016, 100.000], ["M9", 246.016, 106.000],
  ["M9", 51.616, 144.000], ["M9", 51.616, 150.000], ["M9", 51.616, 156.000], ["M9", 105.616, 144.000],
  ["M9", 105.616, 150.000], ["M9", 105.616, 156.000], ["M9", 94.816, 144.000], ["M9", 94.816, 150.000],
  ["M9", 94.816, 156.000], ["M9", 148.816, 144.000], ["M9", 148.816, 150.000], ["M9", 148.816, 156.000],
  ["M9", 202.816, 144.000], ["M9", 202.816, 150.000], ["M9", 202.816, 156.000], ["M9", 192.016, 144.000],
  ["M9", 192.016, 150.000], ["M9", 192.016, 156.000], ["M9", 256.816, 144.000], ["M9", 256.816, 150.000],
  ["M9", 256.816, 156.000], ["M9", 246.016, 144.000], ["M9", 246.016, 150.000], ["M9", 246.016, 156.000],
  ["M9", 51.616, 194.000], ["M9", 51.616, 200.000], ["M9", 51.616, 206.000], ["M9", 105.616, 194.000],
  ["M9", 105.616, 200.000], ["M9", 105.616, 206.000], ["M9", 94.816, 194.000], ["M9", 94.816, 200.000],
  ["M9", 94.816, 206.000], ["M9", 148.816, 194.000], ["M9", 148.816, 200.000], ["M9", 148.816, 206.000],
  ["M9", 202.816, 194.000], ["M9", 202.816, 200.000], ["M9", 202.816, 206.000], ["M9", 192.016, 194.000],
  ["M9", 192.016, 200.000], ["M9", 192.016, 206.000], ["M9", 256.816, 194.000], ["M9", 256.816, 200.000],
  ["M9", 256.816, 206.000], ["M9", 246.016, 194.000], ["M9", 246.016, 200.000], ["M9", 246.016, 206.000],
  ["M9", 51.616, 244.000], ["M9", 51.616, 250.000], ["M9", 51.616, 256.000], ["M9", 105.616, 244.000],
  ["M9", 105.616, 250.000], ["M9", 105.616, 256.000], ["M9", 94.816, 244.000], ["M9", 94.816, 250.000],
  ["M9", 94.816, 256.000], ["M9", 148.816, 244.000], ["M9", 148.816, 250.000], ["M9", 148.816, 256.000],
  ["M9", 202.816, 244.000], ["M9", 202.816, 250.000], ["M9", 202.816, 256.000], ["M9", 192.016, 244.000],
  ["M9", 192.016, 250.000], ["M9", 192.016, 256.000], ["M9", 256.816, 244.000], ["M9", 256.816, 250.000],
  ["M9", 256.816, 256.000], ["M9", 246.016, 244.000], ["M9", 246.016, 250.000], ["M9", 246.016, 256.000],
  ["M9", 51.616, 294.000], ["M9", 51.616, 300.000], ["M9", 51.616, 306.000], ["M9", 105.616, 294.000],
  ["M9", 105.616, 300.000], ["M9", 105.616, 306.000], ["M9", 94.816, 294.000], ["M9", 94.816, 300.000],
  ["M9", 94.816, 306.000], ["M9", 148.816, 294.000], ["M9", 148.816, 300.000], ["M9", 148.816, 306.000],
  ["M9", 202.816, 294.000], ["M9", 202.816, 300.000], ["M9", 202.816, 306.000], ["M9", 192.016, 294.000],
  ["M9", 192.016, 300.000], ["M9", 192.016, 306.000], ["M9", 256.816, 294.000], ["M9", 256.816, 300.000],
  ["M9", 256.816, 306.000], ["M9", 246.016, 294.000], ["M9", 246.016, 300.000], ["M9", 246.016, 306.000],
  ["M9", 51.616, 344.000], ["M9", 51.616, 350.000], ["M9", 51.616, 356.000], ["M9", 105.616, 344.000],
  ["M9", 105.616, 350.000], ["M9", 105.616, 356.000], ["M9", 94.816, 344.000], ["M9", 94.816, 350.000],
  ["M9", 94.816, 356.000], ["M9", 148.816, 344.000], ["M9", 148.816, 350.000], ["M9", 148.816, 356.000],
  ["M9", 202.816, 344.000], ["M9", 202.816, 350.000], ["M9", 202.816, 356.000], ["M9", 192.016, 344.000],
  ["M9", 192.016, 350.000], ["M9", 192.016, 356.000], ["M9", 256.816, 344.000], ["M9", 256.816, 350.000],
  ["M9", 256.816, 356.000], ["M9", 246.016, 344.000], ["M9", 246.016, 350.000], ["M9", 246.016, 356.000],
  ["M9", 51.616, 394.000], ["M9", 51.616, 400.000], ["M9", 51.616, 406.000], ["M9", 105.616, 394.000],
  ["M9", 105.616, 400.000], ["M9", 105.616, 406.000], ["M9", 94.816, 394.000], ["M9", 94.816, 400.000],
  ["M9", 94.816, 406.000], ["M9", 148.816, 394.000], ["M9", 148.816, 400.000], ["M9", 148.816, 406.000],
  ["M9", 202.816, 394.000], ["M9", 202.816, 400.000], ["M9", 202.816, 406.000], ["M9", 192.016, 394.000],
  ["M9", 192.016, 400.000], ["M9", 192.016, 406.000], ["M9", 256.816, 394.000], ["M9", 256.816, 400.000],
  ["M9", 256.816, 406.000], ["M9", 246.016, 394.000], ["M9", 246.016, 400.000], ["M9", 246.016, 406.000],
]
# end bump sources
