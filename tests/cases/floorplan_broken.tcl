# ============================================================================
# floorplan_broken.tcl  Databases altered to miss every floorplan target
# ============================================================================
# Sourced by scripts/check_floorplan.tcl through CHECK_CASE. Each change below
# must make exactly its own check fail.
proc move_pin {block name x y} {
  set port [$block findBTerm $name]
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $pin setPlacementStatus PLACED
}

proc first_scan_flop {block} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
  }
}

# Partition: utilization, SRAM, halo, pins, scan
set block $blocks(xpm_partition,2_floorplan)
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 3 == 0} { odb::dbInst_destroy $inst }
}

set block $blocks(xpm_partition,4_place)
set sram [lindex [instances_of $block fakeregfile_64x64] 0 1]
$sram setPlacementStatus PLACED
$sram setOrient R0
set box [$sram getBBox]
set neighbour [first_scan_flop $block]
$neighbour setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 540}]
move_pin $block {sym_in_data[0]} 20000 0
move_pin $block {gradient_data[0]} [expr {[[$block getDieArea] xMax] - 20000}] 0
[[first_scan_flop $block] findITerm SE] disconnect

# Top: orientation, lane order, reserved tracks, M7 supply, chains
set block $blocks(xpm_tracker,4_place)
set partition [lindex [instances_of $block xpm_partition] 5 1]
$partition setPlacementStatus PLACED
$partition setOrient R0
set upper [[$block findBTerm {sym_in_data[3]}] getBBox]
move_pin $block {sym_in_data[4]} [$upper xMin] [expr {[$upper yMin] + 200}]
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
set tech [[$block getDb] getTech]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] 10000 10000 10032 20000 STRIPE
set flop [first_scan_flop $block]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$block findBTerm {scan_in[35]}] getNet]

# Partition: SRAM lowered off the north edge, a pin above the top layer
$sram setLocation [$box xMin] [expr {[$box yMin] - 2000}]
set block $blocks(xpm_partition,4_place)
set pin [odb::dbBPin_create [$block findBTerm scan_enable]]
odb::dbBox_create $pin [[[$block getDb] getTech] findLayer M7] 0 0 100 100

# Top: a die squarer than 1.6
set block $blocks(xpm_tracker,4_place)
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {[$die yMax] * 3 / 4}]]
set first_track [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 4]
odb::dbSBox_create $swire [$tech findVia VIA67] $first_track 15000 STRIPE
