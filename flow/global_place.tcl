# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================
set design_input $::env(LEVEL_DIR)/3_pdn.odb
source flow/load.tcl
source flow/flow_sdc.tcl
source flow/padding.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains by the flops' placed locations
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(LEVEL_DIR)/4_1_global_place.odb
