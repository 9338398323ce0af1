# ============================================================================
# cts.tcl  Clock tree, repair after the tree, detailed placement
# ============================================================================
# Level settings (back_end.mk): REPAIR_CORNERS, CLOCK_WIRE_LAYER, the level's
# tree builder (CLOCK_TREE_TCL), the repair margins (CTS_SETUP_MARGIN,
# CTS_HOLD_MARGIN, PORT_HOLD_MARGIN), SETUP_SCAN_OFF and FIX_CLOCK_CELLS.
set design_input $::env(LEVEL_DIR)/4_place.odb
set corners $::env(REPAIR_CORNERS)
source flow/corners.tcl
source flow/flow_sdc.tcl
source flow/padding.tcl
source flow/report_stage.tcl
source flow/repair.tcl
set block [ord::get_db_block]

# Scan flops stay free to resize, which the synthesis list forbids.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]

# The kit's clock wire estimate (51 ohm/um) is that of the lowest layers.
# The trunks run on the clock layers and the leaves are short, so the lower
# clock layer stands for all: M5 in the partition, M6 at the top.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ============================================================================
# Tree
# ============================================================================
source $::env(CLOCK_TREE_TCL)
estimate_parasitics -placement
report_stage 5_1_cts_tree

# ============================================================================
# Repair after the tree
# ============================================================================
# The top keeps 20 ps of setup for the extracted route (see the global-route
# stage). The top's data inputs keep PORT_HOLD_MARGIN more hold slack
# (corners.tcl).
read_built_tree_sdc $::env(PORT_HOLD_MARGIN)
repair_setup_hold $::env(CTS_SETUP_MARGIN) $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# With FIX_CLOCK_CELLS = 1 (top), every cell of the trees is fixed where it
# stands. The global router routes again the nets of a cell that a later
# legalization moves, and such rerouted trunk nets left the clock layers for
# M4 along the band.
if {$::env(FIX_CLOCK_CELLS)} {
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$output getNet] getSigType] eq "CLOCK"} { $inst setPlacementStatus FIRM }
  }
}

estimate_parasitics -placement
report_stage 5_1_cts
global_connect
write_db $::env(LEVEL_DIR)/5_1_cts.odb
