# ============================================================================
# global_route_tracker.tcl  Top global route on M2 to M7, repair on it
# ============================================================================
set design_input $::env(LEVEL_DIR)/5_1_cts.odb
set corners {slow fast}
source flow/corners_tracker.tcl
source flow/padding.tcl
source flow/report_stage_tracker.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
set reports $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]

# The router finds the clock nets from the SDC's clocks.
estimate_parasitics -placement
read_built_tree_sdc

# ============================================================================
# Reserved M7 tracks
# ============================================================================
# Every fourth M7 track keeps the floorplan's blockage over the whole die.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing 0
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  if {![dict exists $blocked [lindex $tracks $index]]} { incr missing }
}
if {$missing} {
  error "global_route: $missing reserved M7 tracks have lost their blockage"
}
puts "global_route: [dict size $blocked] reserved M7 tracks blocked over the die"

# ============================================================================
# Layers
# ============================================================================
# M1 carries the cells' pins and rails, which the router reaches by vias,
# and M8 and M9 carry the supply alone. The clock range binds the trunk
# nets, those that drive no register clock pin, to M6 and M7. Leaf nets
# route as signals. Over the partitions only M7 is open, and its reserved
# tracks are taken out of its capacity by their blockages.
# The clock range yields where its layers run short. With M6 derated like
# the layers below, the first route put 125 um of the band's trunk nets on
# M4 and M5 along the band's edges, and with M6 at full capacity 5 um.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25

# ============================================================================
# Route
# ============================================================================
# Without -allow_congestion the router stops on any overflow, so a route
# that is written has none.
# This router closes every layer over a master of class BLOCK, whatever its
# obstructions, and so M7 over the partitions. The partition is typed CORE
# while the routing grid is built, so that its obstructions on M1 to M6
# alone bind, and is a block again for every later step.
set partition [[ord::get_db] findMaster xpm_partition]
$partition setType CORE
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
$partition setType BLOCK
estimate_parasitics -global_routing
report_stage 5_2_grt_initial

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# The extracted top read 354 ps of slew on the long scan_enable branch into
# the band's received-data registers, against Liberty's 320 ps, where this
# stage had it under the limit, and run 029 read 30 to 64 pins over it with
# 20% to spare here. Slew and load are repaired with 30% to spare, and the
# ECO stage repairs what the extracted route still shows.
# The clock ports' nets are stubs to their port buffers and take no buffer.
set port_nets {}
foreach clock {dsp_clk hclk} {
  lappend port_nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
}
set_dont_touch $port_nets
repair_design -slew_margin 30 -cap_margin 30
unset_dont_touch $port_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_design.rpt

# Sign-off times no scan-enable pin (scan_enable is 0 in func and 1 in
# shift), but the flow's SDC frees it, and its max-delay paths into the hclk
# flops held the clock-tree stage's repair at -69 ps on 554 endpoints while
# the band's own paths went unrepaired. Setup is repaired with scan_enable
# at 0, and hold with it free. The band's paths lost 67 ps from this stage's
# estimate to the extracted route in run 029, so setup keeps 20 ps here and
# the routed database gets its own repair (ECO stage).
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 20 -verbose
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_timing.rpt
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -global_routing
report_stage 5_2_grt
report_wire_length -summary -global_route > $reports/5_2_grt_wire_length.rpt
global_connect
write_db $::env(LEVEL_DIR)/5_2_grt.odb
