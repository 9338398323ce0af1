# ============================================================================
# detail_route.tcl  Detailed route
# ============================================================================
# Level settings (back_end.mk): SIGNAL_LAYERS and CLOCK_LAYERS.
set design_input $::env(LEVEL_DIR)/5_2_grt.odb
set corners {slow}
source flow/corners.tcl
set reports $::env(LEVEL_DIR)/reports

if {![grt::have_routes]} {
  error "detail_route: $design_input holds no global route"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc           $reports/5_3_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

# ============================================================================
# Results
# ============================================================================
set violations [drt::detailed_route_num_drvs]
set summary [open $reports/5_3_route_summary.txt w]
puts $summary [format "%-28s %10d" router_violations $violations]
close $summary
report_wire_length -summary -detailed_route > $reports/5_3_route_wire_length.rpt

# A route with violations is kept for inspection under another name, so that
# no later stage starts from it.
if {$violations > 0} {
  write_db $::env(LEVEL_DIR)/5_3_route_failed.odb
  error "detail_route: $violations violations remain"
}
write_db $::env(LEVEL_DIR)/5_3_route.odb
