# ============================================================================
# eco_route_tracker.tcl  Detailed route of the top's ECO
# ============================================================================
# Reads the database that eco_tracker.tcl wrote, with the changed cells
# placed and their nets globally routed. With ECO_REROUTE_ALL = 1, as
# eco_route.sh runs it, every wire is removed and the whole top is routed
# again along the guides; with 0 the route is incremental, and
# ECO_CLEAR_PINS may name pins whose nets lose their wires first (a manual
# retry after DRT-1231). The swapped cells route as their old masters and
# take their new ones afterwards. The stage fails on a router violation and
# on a signal net left without wire.
set design_input $::env(LEVEL_DIR)/5_4_eco_place.odb
set corners {slow}
source flow/corners.tcl
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

set route 0
set swaps {}
set handle [open $::env(LEVEL_DIR)/5_4_eco_swaps.txt]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    route   { set route [lindex $line 1] }
    swap    { lappend swaps [lindex $line 1] [lindex $line 2] }
    default { error "eco_route: unread line in 5_4_eco_swaps.txt: $line" }
  }
}
close $handle

if {$route} {
  if {![grt::have_routes]} {
    error "eco_route: $design_input holds no global route"
  }
  # Pins on which an earlier attempt stopped with DRT-1231 (eco_route.sh):
  # their nets lose their wires and are routed again along their guides.
  set cleared 0
  foreach pin [split [string trim $::env(ECO_CLEAR_PINS)]] {
    if {$pin eq ""} continue
    # The router names the pin as the database does, brackets escaped.
    set plain $pin
    if {![regexp {^(.*)/([^/]+)$} $plain -> inst_name pin_name]} {
      error "eco_route: unread pin name $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_route: no instance $inst_name for pin $pin"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
      puts "eco_route: wires of [$net getName] removed (pin $plain)"
    }
  }
  if {$::env(ECO_REROUTE_ALL)} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    puts "eco_route: every wire removed ($removed nets); the route follows the guides"
  }
  set_routing_layers -signal M2-M7 -clock M6-M7
  detailed_route \
    -output_drc           $reports/5_4_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: $violations router violations"
  if {$violations > 0} {
    write_db $::env(LEVEL_DIR)/5_4_eco_failed.odb
    error "eco_route: $violations router violations remain"
  }
}

foreach {name master} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "eco_route: [expr {[llength $swaps] / 2}] swapped cells take their new masters"

# Every signal net with more than one pin keeps its wires.
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open > 0} {
  error "eco_route: $open signal nets have no wire"
}
global_connect
write_db $::env(LEVEL_DIR)/5_4_eco.odb
