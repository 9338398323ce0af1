# ============================================================================
# finish.tcl  Fill, final database, DEF, netlist and parasitics
# ============================================================================
# Level setting (back_end.mk): FINISH_INPUT, the routed database (the
# partition's detailed route, the top's ECO).
set design_input $::env(LEVEL_DIR)/$::env(FINISH_INPUT)
set corners {slow typical fast}
source flow/corners.tcl
source flow/report_stage.tcl
set block [ord::get_db_block]
set final $::env(LEVEL_DIR)/6_final

# ============================================================================
# Fill
# ============================================================================
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires above them. Each threshold flavour has an implant of its own, so
# a gap is filled with the flavour of the cells around it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# Every site of every row is taken. At the top the rows stop at the
# partitions' halos.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {abs($row_area - $cell_area) > 0.5 * $dbu * $dbu * 0.054 * 0.27} {
  error "finish: rows hold [expr {$row_area / $dbu / $dbu}] um2 but cells cover [expr {$cell_area / $dbu / $dbu}] um2"
}

# ============================================================================
# Final views
# ============================================================================
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef

# ============================================================================
# Timing on extracted parasitics
# ============================================================================
# Read once, the parasitics annotate one corner only.
foreach corner $corners {
  read_spef -corner $corner $final.spef
}
read_built_tree_sdc
report_stage 6_final
