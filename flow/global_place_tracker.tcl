# ============================================================================
# global_place_tracker.tcl  Timing-driven global placement of the top
# ============================================================================
set design_input $::env(LEVEL_DIR)/3_pdn.odb
source flow/load.tcl
source flow/flow_sdc.tcl
source flow/padding.tcl

# The timing-driven passes buffer the band's nets, and the buffers that they
# keep join no group, so 7,400 of them piled up at a corner of the die. None
# is kept here, and the repair at placement buffers inside the band.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Scan chains by the flops' placed locations
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(LEVEL_DIR)/4_1_global_place.odb
