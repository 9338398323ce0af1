# ============================================================================
# global_route.tcl  Global route, repair on its parasitics
# ============================================================================
# Level settings (back_end.mk): SIGNAL_LAYERS and CLOCK_LAYERS, the layers
# derated by 0.25 (GRT_ADJUST_LAYERS), resistance-aware layer assignment
# (GRT_RESISTANCE_AWARE), the repair margins (GRT_SLEW_MARGIN,
# GRT_SETUP_MARGIN, GRT_HOLD_MARGIN, PORT_HOLD_MARGIN), SETUP_SCAN_OFF and
# REPAIR_CORNERS.
set design_input $::env(LEVEL_DIR)/5_1_cts.odb
set corners $::env(REPAIR_CORNERS)
source flow/corners.tcl
source flow/padding.tcl
source flow/report_stage.tcl
source flow/repair.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
set reports $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]

# The router finds the clock nets from the SDC's clocks.
estimate_parasitics -placement
read_built_tree_sdc $::env(PORT_HOLD_MARGIN)

# ============================================================================
# Reserved M7 tracks (top)
# ============================================================================
# Every fourth M7 track keeps the floorplan's blockage over the whole die.
if {$::env(RESERVED_M7)} {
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
}

# ============================================================================
# Layers
# ============================================================================
# M1 carries the cells' pins and rails, which the router reaches by vias.
# The clock range binds only the trunk nets, those that drive no register
# clock pin; leaf nets route as signals.
# Partition: every layer up to M6 derated, trunks on M5 and M6.
# Top: M8 and M9 carry the supply alone, trunks on M6 and M7. Over the
# partitions only M7 is open, and its reserved tracks are taken out of its
# capacity by their blockages. The clock range yields where its layers run
# short: with M6 derated like the layers below, the first route put 125 um
# of the band's trunk nets on M4 and M5 along the band's edges, and with M6
# at full capacity 5 um.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_ADJUST_LAYERS) 0.25

# ============================================================================
# Route
# ============================================================================
# Without -allow_congestion the router stops on any overflow, so a route
# that is written has none.
# Partition: left to itself the router put 93% of the wire on M2 to M4 and
# left M5 and M6 nearly empty, which cost 100 ps of slack on the long
# coefficient nets. Resistance-aware layer assignment lifts the critical
# nets.
# Top: this router closes every layer over a master of class BLOCK, whatever
# its obstructions, and so M7 over the partitions. A hardened partition is
# typed CORE while the routing grid is built, so that its obstructions on M1
# to M6 alone bind, and is a block again for every later step.
set partition [[ord::get_db] findMaster xpm_partition]
if {$partition ne "NULL"} { $partition setType CORE }
if {$::env(GRT_RESISTANCE_AWARE)} {
  global_route -resistance_aware -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
} else {
  global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
}
if {$partition ne "NULL"} { $partition setType BLOCK }
estimate_parasitics -global_routing
report_stage 5_2_grt_initial

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Resistance-aware layer assignment in the incremental routes stopped
# repair_timing twice on a two-pin net (GRT-0183, heap underflow in the 3D
# maze). The incremental routes go without it, and the nets of the first
# route keep their layers unless a repair changes them.
# Top: the extracted layout read 354 ps of slew on the long scan_enable
# branch into the band's received-data registers, against Liberty's 320 ps,
# where this stage had it under the limit, and run 029 read 30 to 64 pins
# over it with 20% to spare here. Slew and load are repaired with 30% to
# spare, and the ECO stage repairs what the extracted route still shows.
repair_electrical $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_design.rpt

# Top: the band's paths lost 67 ps from this stage's estimate to the
# extracted route in run 029, so setup keeps 20 ps here and the routed
# database gets its own repair (ECO stage).
# Top: in run 031 the one round ended at +2.2 ps on its estimate, and
# legalizing its 2,843 changed cells moved some by up to 23.3 um; its routed
# database, timed on the stored global route, read -96.9 ps, and -85.4 ps
# extracted. Each further round (GRT_ROUNDS) times every
# net on the routes that the round before it left. The make rule sets
# GRT_ROUNDS for each level; a session started without it (run 034's, whose
# make had read the rules before the setting existed) takes the top's 2.
if {![info exists ::env(GRT_ROUNDS)]} {
  set ::env(GRT_ROUNDS) 2
}
for {set round 1} {$round <= $::env(GRT_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  if {$round > 1} {
    set_case_analysis 0 [get_ports scan_enable]
    puts [format "global_route: %.1f ps before round %d" [sta::worst_slack -max] $round]
    unset_case_analysis [get_ports scan_enable]
  }
  repair_setup_hold $::env(GRT_SETUP_MARGIN) $::env(GRT_HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  set suffix [expr {$round > 1 ? "_$round" : ""}]
  global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_timing$suffix.rpt
}
if {$::env(GRT_ROUNDS) > 1} {
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_enable]
  puts [format "global_route: %.1f ps after round %d" [sta::worst_slack -max] $::env(GRT_ROUNDS)]
  unset_case_analysis [get_ports scan_enable]
}
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -global_routing
report_stage 5_2_grt
report_wire_length -summary -global_route > $reports/5_2_grt_wire_length.rpt
global_connect
write_db $::env(LEVEL_DIR)/5_2_grt.odb
