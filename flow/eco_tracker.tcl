# ============================================================================
# eco_tracker.tcl  Electrical, setup and threshold-voltage ECO on the routed top
# ============================================================================
# The routed top is timed with its own extracted parasitics, and mended in
# four steps:
#   1. slew: the drivers of pins over their limit on the extracted route
#      take the SLVT flavour of their cell, and slew and load repair
#      (repair_design) takes what remains (run 029: 30 to 64 pins over
#      Liberty's limits that the global-route estimate had left); the
#      drivers of clock nets over the tree's limit are swapped the same way;
#   2. setup at SS: cells on failing paths move to the SLVT flavour of the
#      same cell, and repair_timing takes what is left;
#   3. threshold-voltage recovery: SLVT cells with slack to spare move back
#      to LVT until the share is under its target, which also pays for the
#      swaps of step 2;
#   4. hold at FF, repaired if missed.
# A flavour swap keeps the footprint and pin shapes, so its routing stands.
# Cells that are added or resized are legalized with every other cell
# locked, and their nets are globally routed again. The stage fails on a
# setup or hold miss that remains, and writes 5_4_eco_place.odb, which
# eco_route_tracker.tcl routes in a session of its own.
set design_input $::env(LEVEL_DIR)/5_3_route.odb
set corners {slow fast}
source flow/corners.tcl
source flow/padding.tcl
source flow/report_stage.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
# ECO_ROUTE = 0 keeps every footprint, so that the stage needs no routing:
# steps 1, the repair of step 2 and step 4 are left out.
set physical [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set slvt_limit  0.32
set slvt_target 0.305
# Slack that a recovered cell's path must keep at SS (ps), or the worst
# slack before the recovery where that is less
set recovery_margin 8.0

if {![grt::have_routes]} {
  error "eco: $design_input holds no global route"
}

# Extraction drops the router's patches from the database it runs on, and
# this stage writes its database, so the parasitics are extracted in a
# session of their own.
set spef $::env(LEVEL_DIR)/5_4_eco_start.spef
set script [open $::env(LEVEL_DIR)/5_4_eco_extract.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { puts $script "read_lef $lef" }
puts $script "read_db $design_input"
puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -exit $::env(LEVEL_DIR)/5_4_eco_extract.tcl > $::env(LEVEL_DIR)/logs/5_4_eco_extract.log 2>@1
# The resizer times a net that it changes by the parasitic source of the
# last estimate. With the extracted parasitics alone there is none, and it
# fell back to wire-load models (EST-0027), which gave every repaired net
# no wire: on run 030's routed database the ECO read +2.2 ps on its
# estimate and -73.1 ps once routed again and extracted. The placement
# estimate is made first, so that changed nets are timed on their Steiner
# trees, and the extracted parasitics then stand for every other net. (The
# global route's estimate stopped repair_design on a net whose stored route
# reached 9 of its 10 pins, RSZ-0074, run 031.)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_built_tree_sdc
report_stage 5_4_eco_start

# ============================================================================
# Cell bookkeeping
# ============================================================================
# Cells counted as the Vt-share check counts them: no taps, fill or decap.
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted $inst]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

proc base_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Database names escape the brackets of bus bits (sine\[3\]), which is also
# the pattern that finds the cell; reports print them plain.
proc odb_name {sta_name} {
  return [string map {[ \\[ ] \\]} $sta_name]
}

proc sta_cell {name} {
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "eco: no single cell named $name"
  }
  return $cell
}

# Masters before the ECO, so that added and resized cells can be told from
# flavour swaps afterwards
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route takes the wires off every net whose cells
# changed master, flavour swaps included (run 030: 6,636 nets left open by
# 3,008 swaps), so it is closed only when cells are added or resized.
if {$physical} {
  global_route -start_incremental
}

# ============================================================================
# 1. Slew and load
# ============================================================================
# The clock ports' nets are stubs to their port buffers and take no buffer.
set port_nets {}
foreach clock {dsp_clk hclk} {
  lappend port_nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
}
set_dont_touch $port_nets
# The routed and extracted top of run 031 read 307 ps at scan-enable pins
# where the placement estimate of the same nets read 202 ps: 62 SE pins of
# flip-flops in a cluster of 12 by 32 um are routed with more resistance
# than their Steiner tree has. With the signal wires' resistance raised by
# half over the platform's (setRC.tcl: 0.0323 kohm/um), the estimate read
# 286 ps there. The nets that this repair makes are estimated so, and
# repaired with 20% to spare; the platform's values then stand again.
#
# A whole reroute lays new routes that the repair did not see (run 037: 19
# to 33 pins over 320 ps after it, where the repair had mended the first
# route's 18), so pins over their limit on the extracted route are first
# mended without moving a wire: the net's driver takes the SLVT flavour of
# its cell, whose footprint and pins are the same. Only pins that remain
# over go to the repair, which adds cells and needs the route again.
proc slew_violators {} {
  set file [file join $::reports 5_4_eco_slew.rpt]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set pins {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unread line in $file: $line"
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set slew_cells [dict create]
proc swap_slew_drivers {} {
  set done 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "eco: no single pin or port named $name"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
        set target [base_name $master]_ASAP7_75t_SL
        if {[[ord::get_db] findMaster $target] eq "NULL"} continue
        # The master is swapped in the database: replace_cell marked the
        # net's parasitics for a new estimate, and the repair that follows
        # then stopped on an inconsistent parasitics state (EST-0104). The
        # routed wire and its extracted parasitics stay as they are.
        set inst [[ord::get_db_block] findInst [odb_name [get_full_name $cell]]]
        $inst swapMaster [[ord::get_db] findMaster $target]
        dict set ::slew_cells [$inst getName] $target
        incr done
      }
    }
  }
  return $done
}

# A cell swap left the estimator in a state that the repair after it
# refused (EST-0104, inconsistent parasitics state), so the parasitics are
# made again as at the start of the stage before a repair runs.
proc reset_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

# Sign-off times scan shift with a heavier load on every output than the
# functional mode (run 048: scan_out[10]'s output buffer at 350.5 ps at SS
# in shift against 320), so slew is read at the larger of the two loads.
proc sdc_output_load {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $text -> load]} {
    error "eco: no output load in $path"
  }
  return $load
}
set func_load [sdc_output_load $::env(SDC_FUNC)]
set slew_load [expr {max($func_load, [sdc_output_load $::env(SDC_SHIFT)])}]

# A load set after the parasitics are read is timed on the old reduction.
proc output_load {load} {
  set_load $load [all_outputs]
  reset_parasitics
}

output_load $slew_load
set slew_before [llength [slew_violators]]
set slew_swapped [swap_slew_drivers]
set slew_after [llength [slew_violators]]
puts "eco: slew: $slew_before pins over their limit on the route, $slew_swapped drivers to SLVT, $slew_after pins over after"
if {$physical && $slew_after > 0} {
  if {$slew_swapped > 0} { reset_parasitics }
  set_wire_rc -signal -resistance [expr {1.5 * 3.23151E-02}] -capacitance 1.73323E-01
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  source $::env(PLATFORM_DIR)/setRC.tcl
}
unset_dont_touch $port_nets

# ============================================================================
# 1b. Clock-tree slew
# ============================================================================
# The SDC sets no clock-path slew limit, and the tree is held to the 60 ps
# that sign-off holds the kit's clock pins to at TT, at every corner. The
# driver of a clock net with a pin over it, less 1 ps, takes the SLVT
# flavour. Without added cells the finish stage extracts the same routes.
# Run 048's worst leaf in the band, 12 flops over 40 um, went from 60.7 to
# 58.3 ps at SS so; SLVT buffers above it took off nothing, as the slew
# there is made on the leaf's own wire.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "eco: time unit is [sta::unit_scale time] s, not 1 ps"
}
set clock_slew_limit 59.0

set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    dict set clock_nets [$db_net getName] 1
  }
}
if {[dict size $clock_nets] == 0} {
  error "eco: no clock net found"
}

proc clock_slew_violators {} {
  set found [dict create]
  foreach name [dict keys $::clock_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "eco: no slew at [get_full_name $pin]"
      }
      if {$slew > $::clock_slew_limit} {
        if {![dict exists $found $name] || $slew > [dict get $found $name]} {
          dict set found $name $slew
        }
      }
    }
  }
  return $found
}

set clock_swapped 0
dict for {name slew} [clock_slew_violators] {
  puts [format "eco: clock slew: %s %.1f ps" $name $slew]
  foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
    set target [base_name $master]_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    set inst [$block findInst [odb_name [get_full_name $cell]]]
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set slew_cells [$inst getName] $target
    puts "eco: clock slew: [get_full_name $cell] $master to $target"
    incr clock_swapped
  }
}
set clock_slew_left [dict size [clock_slew_violators]]
puts "eco: clock slew: $clock_swapped drivers to SLVT, $clock_slew_left clock nets over $clock_slew_limit ps after"
output_load $func_load

# ============================================================================
# 2. Setup at SS
# ============================================================================
# Sign-off times no scan-enable pin, so setup is mended with scan_enable at
# 0, and hold is read with it free again.
set_case_analysis 0 [get_ports scan_enable]

# Instances on the failing setup paths at SS, read from the path report
proc failing_instances {flavours} {
  set file [file join $::reports 5_4_eco_paths.rpt]
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -format full > $file
  set pattern {^\s+[0-9.-]+\s+[0-9.-]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+_ASAP7_75t_(?:FLAVOURS))\)}
  set pattern [string map [list FLAVOURS $flavours] $pattern]
  set handle [open $file]
  set found [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp $pattern $line -> inst pin master]} {
      dict set found [odb_name $inst] $master
    }
  }
  close $handle
  return $found
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set worst [sta::worst_slack -max]
  puts [format "eco: setup round %d, worst setup %.1f ps, SLVT share %.2f%%" $round $worst [expr {100 * [slvt_share]}]]
  if {$worst >= 0} break
  set candidates [failing_instances {L|R}]
  set done 0
  dict for {inst master} $candidates {
    set target [base_name $master]_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [sta_cell $inst] $target
    incr done
  }
  incr swapped $done
  puts "eco: setup round $round swapped $done cells to SLVT"
  if {$done == 0} break
}
# The repaired nets are timed on their global route until the finish stage
# extracts them, and the ECO's route is done whole (eco_route.sh), which
# changes the parasitics of every net; setup keeps 10 ps for both.
if {$physical && [sta::worst_slack -max] < 0} {
  puts [format "eco: %.1f ps left after the swaps, repair_timing takes it" [sta::worst_slack -max]]
  reset_parasitics
  repair_timing -setup -setup_margin 10 -verbose
}

# ============================================================================
# 3. Threshold-voltage recovery
# ============================================================================
# SLVT cells are taken in order of the setup slack at their output, largest
# first, and moved to LVT in batches. A batch that leaves setup under the
# margin gives back the cells of its own on the failing paths, and the next
# batch starts from cells with more slack.
proc output_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta_cell $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A cell's input load changes with its flavour, so a cell is taken only if
# the drivers of its inputs have slack to spare as well.
proc drivers_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta_cell $inst_name] -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set slack [get_property $driver slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
      }
    }
  }
  return $worst
}

set recovered 0
set given_back 0
set threshold 40.0
set before [sta::worst_slack -max]
if {$before >= 0} {
  set floor [expr {max(0.0, min($recovery_margin, $before) - 0.5)}]
} else {
  set floor [expr {$before - 0.5}]
}
for {set round 1} {$round <= 12 && [slvt_share] > $slvt_target} {incr round} {
  set total 0
  set slvt {}
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    incr total
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[[ord::get_db] findMaster [base_name $master]_ASAP7_75t_L] eq "NULL"} continue
    # Drivers swapped for slew in step 1 keep SLVT.
    if {[dict exists $slew_cells [$inst getName]]} continue
    set slack [output_slack [$inst getName]]
    if {$slack >= $threshold} { lappend slvt [list [$inst getName] $master $slack] }
  }
  set excess [expr {int(ceil(([slvt_share] - $slvt_target) * $total))}]
  set batch {}
  foreach entry [lsort -real -decreasing -index 2 $slvt] {
    if {[llength $batch] > $excess + $excess / 4} break
    if {[drivers_slack [lindex $entry 0]] >= $threshold / 2} { lappend batch $entry }
  }
  if {[llength $batch] == 0} {
    puts [format "eco: recovery round %d finds no SLVT cell with %.0f ps to spare" $round $threshold]
    break
  }
  set moved [dict create]
  foreach entry $batch {
    lassign $entry name master slack
    replace_cell [sta_cell $name] [base_name $master]_ASAP7_75t_L
    dict set moved $name $master
  }
  # Cells of this batch on failing paths go back, until the margin holds.
  for {set back 0} {$back < 6 && [sta::worst_slack -max] < $floor} {incr back} {
    set report [file join $::reports 5_4_eco_recovery.rpt]
    report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $floor -format full > $report
    set handle [open $report]
    set returned 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s+[0-9.-]+\s+[0-9.-]+\s+[\^v]\s+(\S+)/\S+\s+\(\S+_ASAP7_75t_L\)} $line -> inst]
          && [dict exists $moved [set inst [odb_name $inst]]]} {
        replace_cell [sta_cell $inst] [dict get $moved $inst]
        dict unset moved $inst
        incr returned
      }
    }
    close $handle
    incr given_back $returned
    if {$returned == 0} break
  }
  if {[sta::worst_slack -max] < $floor} {
    dict for {name master} $moved { replace_cell [sta_cell $name] $master }
    set moved [dict create]
  }
  incr recovered [dict size $moved]
  puts [format "eco: recovery round %d (over %.0f ps): %d cells to LVT, share %.2f%%, worst setup %.1f ps" \
    $round $threshold [dict size $moved] [expr {100 * [slvt_share]}] [sta::worst_slack -max]]
  if {[dict size $moved] < [llength $batch] / 4} { set threshold [expr {$threshold * 1.5}] }
}
set worst_setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_enable]
output_load $slew_load
set slew_left [llength [slew_violators]]
output_load $func_load

# ============================================================================
# 4. Hold at FF
# ============================================================================
if {$physical && [sta::worst_slack -min] < 0} {
  puts [format "eco: hold %.1f ps, repaired" [sta::worst_slack -min]]
  reset_parasitics
  repair_timing -hold -hold_margin 5 -verbose
}

# ============================================================================
# Placement and routing of the changed cells
# ============================================================================
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
  } elseif {[base_name [dict get $masters_before $name]] ne [base_name $master]} {
    lappend changed $inst
  }
}
set removed 0
set names [dict create]
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
dict for {name master} $masters_before {
  if {![dict exists $names $name]} { incr removed }
}
puts "eco: [llength $changed] cells added or resized, $removed removed, $swapped swapped to SLVT, $recovered recovered to LVT ($given_back given back)"

if {[llength $changed] > 0 || $removed > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  # The router found no access point on an untouched neighbour's pin
  # (DRT-1231) while the neighbour kept its old wires, so the signal nets of
  # every cell within 1 um of a changed cell are routed again too.
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {10 * $dbu}]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend cells "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $inst
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket}]
    set row [expr {[$box yMin] / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $cells $key]} continue
        foreach other [dict get $cells $key] {
          set near [$other getBBox]
          if {[$near xMax] < [$box xMin] - $dbu || [$near xMin] > [$box xMax] + $dbu
              || [$near yMax] < [$box yMin] - $dbu || [$near yMin] > [$box yMax] + $dbu} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![dict exists $nets [$net getName]]} {
              dict set nets [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "eco: $neighbours nets of neighbouring cells added"
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] nets to route again, $destroyed wires removed"
}
# With flavour swaps alone the incremental route is left open: closing it
# routes again every net of a swapped cell and takes off its detailed wires
# (run 039: 4,358 nets left without wire by 1,957 swaps).
if {$physical && ([llength $changed] > 0 || $removed > 0)} {
  global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
}

# ============================================================================
# Results of the repair
# ============================================================================
# Timing here is the estimate with the changed nets; after the route it is
# read from parasitics extracted again at the finish stage.
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, SLVT share %.2f%%, %d pins over their slew limit, %d clock nets over %.0f ps" \
  $worst_setup [sta::worst_slack -min] [expr {100 * [slvt_share]}] $slew_left $clock_slew_left $clock_slew_limit]
report_stage 5_4_eco
# Without routing, a setup miss is reported and the database is written.
if {$worst_setup < 0} {
  set text [format "eco: setup misses by %.1f ps at SS after the ECO" [expr {-$worst_setup}]]
  if {$physical} { error $text }
  puts $text
}
if {[sta::worst_slack -min] < 0} {
  error "eco: hold misses after the ECO"
}
if {[slvt_share] > $slvt_limit} {
  error [format "eco: SLVT share %.2f%% over %.0f%%" [expr {100 * [slvt_share]}] [expr {100 * $slvt_limit}]]
}

# ============================================================================
# Hand-over to the route session
# ============================================================================
# Detailed route runs in a session of its own (eco_route_tracker.tcl, started
# by flow/eco_route.sh), which removes every wire and routes the whole top
# again: incremental routes stopped on a pin without an access point
# (DRT-1231) on runs 030, 031 and 036 (eco_route.sh's header).
#
# Flavour swaps keep pin shapes, but the router computes pin access again for
# every master that a cell newly takes, and stopped on such a cell (DRT-1231,
# run 030). When the route runs, the swapped cells route as their old masters
# and take the new ones after it; the file lists them.
set route [expr {[llength $changed] > 0 || $removed > 0}]
set swaps [open $::env(LEVEL_DIR)/5_4_eco_swaps.txt w]
puts $swaps "route $route"
if {$route} {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [lsearch -exact $changed $inst] >= 0} continue
    set before [dict get $masters_before $name]
    set master [[$inst getMaster] getName]
    if {$master ne $before} {
      puts $swaps [list swap $name $master]
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr count
    }
  }
  puts "eco: $count swapped cells route as their old masters"
}
close $swaps
write_db $::env(LEVEL_DIR)/5_4_eco_place.odb
