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
#
# GPL_TIMING_DRIVEN = 0 (CI alone) leaves out the timing-driven passes: the
# top's global placement then took 140 s in place of 20.6 min, and the
# floorplan check and the early sign-off passed on it; its slack is not
# read. The build of record keeps them.
if {[info exists ::env(GPL_TIMING_DRIVEN)] && $::env(GPL_TIMING_DRIVEN) eq "0"} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
}

# Scan chains by the flops' placed locations
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(LEVEL_DIR)/4_1_global_place.odb
