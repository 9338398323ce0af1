# ============================================================================
# place.tcl  Repair and detailed placement
# ============================================================================
set design_input $::env(LEVEL_DIR)/4_1_global_place.odb
source flow/load.tcl
source flow/flow_sdc.tcl
source flow/padding.tcl
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
repair_design -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# ============================================================================
# Setup repair
# ============================================================================
repair_timing -setup -verbose

# Timing repair moves and resizes drivers, so slew and load are repaired
# once more before the final legalization.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
global_connect
write_db $::env(LEVEL_DIR)/4_place.odb
