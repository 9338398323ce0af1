# ============================================================================
# xpm_tracker.toml  Sign-off of the tracker top level
# ============================================================================
include = "signoff/xpm_tracker.limits.toml"
design  = "design.json"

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
