# ============================================================================
# views.tcl  Partition abstract and slow timing view for the top
# ============================================================================
set design_input $::env(LEVEL_DIR)/4_place.odb
source flow/load.tcl

# The view is written from the SDC without its port driver, whose delay
# write_timing_model would otherwise add to every arc. Only the slow corner
# is loaded, so the view's clock-to-output is the slow one.
set ::timing_model_view 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set views $::env(LEVEL_DIR)/views
write_abstract_lef -bloat_occupied_layers $views/xpm_partition.lef
write_timing_model -library_name xpm_partition_slow -cell_name xpm_partition \
  $views/xpm_partition_slow.lib
