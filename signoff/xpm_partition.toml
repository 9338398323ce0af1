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
lib   = { typical = "build/views/fakeregfile_64x64_signoff.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Modes and port budgets
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/xpm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpm_partition.shift.sdc"]

# Budgets outside the partition, from the top's budgets and the band's paths
[[timing.port]]
name      = ["sym_in_data*", "sym_out_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["sym_in_valid", "sym_in_start"]
modes     = ["func"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["gradient_*", "matrix_*", "config_*", "dsp_reset"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Scan ports in mode func carry no data; the partition's SDC gives them the
# configuration's budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ============================================================================
# Logic added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_enable stays low in mode func"

# ============================================================================
# Bench of the partition alone
# ============================================================================
# The tracker's bench sees a partition's gradient_data only through the
# band, which reads it with gradient_valid alone; this bench checks at the
# partition's ports that the port changes only with gradient_valid and that
# each complete block gives one pulse (interface definition, ports of
# xpm_partition). It runs each block length in turn.
[[extra_bench]]
top      = "xpm_partition_tb"
files    = ["rtl/models/fakeregfile_64x64.sv", "tb/xpm_partition_tb.sv"]
plusargs = ["+seed=1"]
