# ============================================================================
# views.tcl  Partition abstract and one corner's timing view
# ============================================================================
# The interim views come from the placed partition, or from the stage that
# VIEW_INPUT names (CI takes the global placement).
set view_input [expr {[info exists ::env(VIEW_INPUT)] ? $::env(VIEW_INPUT) : "4_place"}]
set design_input $::env(LEVEL_DIR)/$view_input.odb
source flow/load.tcl

# The view is written from the SDC without its port driver, whose delay
# write_timing_model would otherwise add to every arc. Each session loads
# one corner, so that every view keeps its own clock-to-output.
set ::timing_model_view 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set views $::env(LEVEL_DIR)/views
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xpm_partition.lef
}
# Setup at the inputs' slew limit, hold at an ideal edge (view_inputs.tcl)
source flow/view_inputs.tcl
view_write_model xpm_partition_$corner xpm_partition $views/xpm_partition_$corner.lib
