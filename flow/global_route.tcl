# ============================================================================
# global_route.tcl  Global route on M2 to M6, repair on its parasitics
# ============================================================================
set design_input $::env(LEVEL_DIR)/5_1_cts.odb
set corners {slow typical fast}
source flow/corners.tcl
source flow/padding.tcl
source flow/report_stage.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
set reports $::env(LEVEL_DIR)/reports

# The router finds the clock nets from the SDC's clocks.
estimate_parasitics -placement
read_built_tree_sdc

# ============================================================================
# Layers
# ============================================================================
# M1 carries the cells' pins and rails, which the router reaches by vias.
# The clock range binds only the trunk nets, those that drive no register
# clock pin, which keeps every trunk on M5 and M6. Leaf nets route as
# signals.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ============================================================================
# Route
# ============================================================================
# Left to itself the router puts 93% of the wire on M2 to M4 and leaves M5
# and M6 nearly empty, which cost 100 ps of slack on the long coefficient
# nets. Resistance-aware layer assignment lifts the critical nets.
global_route -resistance_aware -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_initial

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Resistance-aware layer assignment in the incremental routes stopped
# repair_timing twice on a two-pin net (GRT-0183, heap underflow in the 3D
# maze). The incremental routes go without it, and the nets of the first
# route keep their layers unless a repair changes them.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_timing.rpt
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -global_routing
report_stage 5_2_grt
report_wire_length -summary -global_route
global_connect
write_db $::env(LEVEL_DIR)/5_2_grt.odb
