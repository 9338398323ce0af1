# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of both levels
# ============================================================================
# Reads each level's floorplan and placed databases, and fails on any target
# missed. CHECK_CASE names a script that alters the databases first, which is
# how the check is shown failing on a bad input.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set failures {}
set notes {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
proc open_db {path} {
  if {![file exists $path]} {
    fail "missing database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
# The top's placed stage is 4_place unless TRACKER_PLACED names another
# (CI reads its global placement); it is keyed as 4_place below.
set tracker_placed [expr {[info exists ::env(TRACKER_PLACED)] ? $::env(TRACKER_PLACED) : "4_place"}]
foreach {level stage file} [list \
  xpm_partition 2_floorplan 2_floorplan xpm_partition 4_place 4_place \
  xpm_tracker   2_floorplan 2_floorplan xpm_tracker   4_place $tracker_placed] {
  set blocks($level,$stage) [open_db $build/$level/$file.odb]
}
puts "xpm_tracker placed stage: $tracker_placed"
if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL ([llength $failures])"
  exit 1
}
set dbu [$blocks(xpm_partition,4_place) getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Common
# ============================================================================
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
}

proc pin_box {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "port $name is missing"
    return ""
  }
  return [$port getBBox]
}

proc pin_side {block name} {
  set box [pin_box $block $name]
  if {$box eq ""} { return none }
  set die [$block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc check_sides {level block} {
  set wrong 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    switch -glob $name {
      sym_in_*  { set expected west }
      sym_out_* { set expected east }
      default   { set expected [expr {$level eq "xpm_partition" ? "south" : "north"}] }
    }
    set side [pin_side $block $name]
    if {$side ne $expected} {
      fail "$level: $name is on the $side edge, not $expected"
      incr wrong
    }
  }
  if {!$wrong} { pass "$level: every pin on its edge" }
}

proc check_layers {level block signal_top supply_layer} {
  set tech [[$block getDb] getTech]
  set top_level [[$tech findLayer $signal_top] getRoutingLevel]
  set wrong 0
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$port getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $supply_layer} {
            fail "$level: supply pin [$port getName] on [$layer getName], not $supply_layer"
            incr wrong
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          fail "$level: pin [$port getName] on [$layer getName], above $signal_top"
          incr wrong
        }
      }
    }
  }
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
          fail "$level: supply wire of [$net getName] on [[$box getTechLayer] getName]"
          incr wrong
        }
      }
    }
  }
  if {!$wrong} { pass "$level: pins up to $signal_top, supply pins on $supply_layer" }
}

# The port that drives a net, through any number of buffers, since repair
# builds trees from the ports. The kit's buffers are BUF and, for the hold
# and port buffers that repair also picks, HB.
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc check_scan {level block expected_chains} {
  set plain 0
  set loose 0
  set starts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain }
    if {[string match SDFH* $name] || [string match ICG* $name]} {
      if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_enable"} { incr loose }
    }
    if {[string match SDFH* $name]} {
      set port [port_behind [[$inst findITerm SI] getNet]]
      if {[string match scan_in* $port]} { lappend starts $port }
    }
  }
  if {$plain} { fail "$level: $plain flops without scan" }
  if {$loose} { fail "$level: $loose scan flops or clock gates off scan_enable" }
  if {!$plain && !$loose} { pass "$level: every flop is a scan flop, every SE on scan_enable" }
  set chains [llength [lsort -unique $starts]]
  if {!$chains} {
    global notes
    lappend notes "$level: no chain starts at scan_in yet, so the count is not judged until stitching"
  } elseif {$chains != $expected_chains} {
    fail "$level: $chains chains start at scan_in, not $expected_chains"
  } else {
    pass "$level: $chains chains"
  }
}

proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

if {[info exists ::env(CHECK_CASE)]} {
  puts "check_floorplan: altered by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ============================================================================
# Partition
# ============================================================================
set level xpm_partition
set block $blocks($level,4_place)
set die [$block getDieArea]
set width [um [$die dx]]

set start [utilization $blocks($level,2_floorplan)]
if {abs($start - 0.52) > 0.02} {
  fail [format "%s: starting utilization %.3f, not 0.52 +-0.02" $level $start]
} else {
  pass [format "%s: starting utilization %.3f" $level $start]
}

set srams [instances_of $block fakeregfile_64x64]
if {[llength $srams] != 1} {
  fail "$level: [llength $srams] SRAMs, not one"
} else {
  set sram [lindex $srams 0 1]
  set box [$sram getBBox]
  set core [$block getCoreArea]
  if {[$sram getOrient] ne "MY"} {
    fail "$level: SRAM in [$sram getOrient], not MY"
  } else {
    pass "$level: SRAM in MY"
  }
  set centre [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 / $width}]
  if {$centre < 0.35 || $centre > 0.45 || [$box yMax] < [$core yMax] - 0.1 * $dbu} {
    fail [format "%s: SRAM centre at %.2f of the width, top %.3f um below the core" $level $centre \
      [um [expr {[$core yMax] - [$box yMax]}]]]
  } else {
    pass [format "%s: SRAM centre at %.2f of the width, flush with the north edge" $level $centre]
  }

  set halo [expr {round(1.19 * $dbu)}]
  set inside 0
  foreach inst [$block getInsts] {
    if {$inst eq $sram} continue
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$other xMax] > [$box xMin] - $halo &&
        [$other yMin] < [$box yMax] + $halo && [$other yMax] > [$box yMin] - $halo} {
      incr inside
    }
  }
  if {$inside} {
    fail "$level: $inside cells inside the SRAM's 1.2 um halo"
  } else {
    pass "$level: SRAM halo clear"
  }
}

check_sides $level $block
set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set box [$port getBBox]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 / $width}]
  if {[string match gradient_* $name] && $x > 0.34} {
    fail [format "%s: %s at %.2f of the width, not over the estimation lane" $level $name $x]
    incr misplaced
  }
  if {[regexp {^(matrix_|config_|dsp_clk)} $name] && ($x < 0.3 || $x > 0.7)} {
    fail [format "%s: %s at %.2f of the width, not near the middle" $level $name $x]
    incr misplaced
  }
}
if {!$misplaced} { pass "$level: gradient pins over the estimation lane, matrix and configuration central" }
check_layers $level $block M6 M6
check_scan $level $block 4

# ============================================================================
# Top
# ============================================================================
set level xpm_tracker
set block $blocks($level,4_place)
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 1.6) > 0.05} {
  fail [format "%s: die aspect %.3f, not 1.6" $level $aspect]
} else {
  pass [format "%s: die %.1f x %.1f um, aspect %.3f" $level [um [$die dx]] [um [$die dy]] $aspect]
}

set partitions [instances_of $block xpm_partition]
if {[llength $partitions] != 8} {
  fail "$level: [llength $partitions] partitions, not eight"
} else {
  set previous ""
  set gaps {}
  foreach entry $partitions {
    lassign $entry name inst
    regexp {(\d+)$} $name -> index
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "$level: $name in [$inst getOrient], not $expected"
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      if {[$box yMax] > [$previous yMin]} {
        fail "$level: $name is not south of the partition before it"
      }
      lappend gaps [um [expr {[$previous yMin] - [$box yMax]}]]
    }
    set previous $box
  }
  set channels [lreplace $gaps 3 3]
  set band [lindex $gaps 3]
  set widest [tcl::mathfunc::max {*}$channels]
  if {$widest > 10.0} {
    fail [format "%s: a channel is %.2f um wide, over 10" $level $widest]
  } elseif {$band < 15.0} {
    fail [format "%s: band %.2f um tall between u_partition_3 and u_partition_4" $level $band]
  } else {
    pass [format "%s: partitions in order, R0 north and MX south, channels up to %.2f um, band %.2f um" \
      $level $widest $band]
  }
}

check_sides $level $block
foreach bus {sym_in_data sym_out_data} {
  set order 0
  set previous ""
  for {set bit 0} {$bit < 512} {incr bit} {
    set box [pin_box $block "$bus\[$bit\]"]
    if {$box eq ""} { incr order; continue }
    set y [expr {[$box yMin] + [$box yMax]}]
    if {$previous ne "" && $y >= $previous} { incr order }
    set previous $y
    set partition [lindex $partitions [expr {$bit / 64}] 1]
    if {$partition ne "" && ($y / 2 < [[$partition getBBox] yMin] || $y / 2 > [[$partition getBBox] yMax])} {
      fail "$level: $bus\[$bit\] is not beside [$partition getName]"
      incr order
    }
  }
  if {$order} {
    fail "$level: $bus out of lane order at $order bits"
  } else {
    pass "$level: $bus in lane order, bit 0 at the north, beside its partition"
  }
}
check_layers $level $block M7 M9

set tech [[$block getDb] getTech]
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  lappend reserved [lindex $tracks $index]
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set open 0
foreach x $reserved {
  if {$x ni $blocked} { incr open }
}
set touching 0
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} { incr straps }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL" || ([$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7)} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach track $reserved {
        if {abs($x - $track) < [$m7 getPitchX]} { incr touching; break }
      }
    }
  }
}
if {$open} { fail "$level: $open reserved M7 tracks without a blockage" }
if {$touching} { fail "$level: $touching M7 via pads on or beside a reserved track" }
if {$straps} { fail "$level: $straps supply shapes on M7" }
if {!$open && !$touching && !$straps} {
  pass "$level: [llength $reserved] reserved M7 tracks blocked, no M7 supply pad on them"
}
check_scan $level $block 4

# ============================================================================
# Verdict
# ============================================================================
foreach note $notes { puts "note $note" }
if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL ([llength $failures])"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
