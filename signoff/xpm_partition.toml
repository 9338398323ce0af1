# ============================================================================
# xpm_partition.toml  Sign-off of one tracker partition
# ============================================================================
include = "signoff/xpm_partition.limits.toml"
design  = "designs/xpm_partition.json"

[vars]
level = "build/xpm_partition"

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
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Logic added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_enable stays low in mode func"
