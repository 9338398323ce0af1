# ============================================================================
# vt_share.tcl  Vt shares, starting utilization and top channels
# ============================================================================
# Databases come from PARTITION_START_DB, PARTITION_DB and TRACKER_DB, and
# CHECK_CASE may name a script that alters them first. The total counts each
# partition's cells eight times, once for every copy.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "missing database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path cannot be read: $message"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
    return ""
  }
  return [$chip getBlock]
}

foreach name {PARTITION_START_DB PARTITION_DB TRACKER_DB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
    set ::env($name) ""
  }
}
set partition_start [open_block $::env(PARTITION_START_DB)]
set partition       [open_block $::env(PARTITION_DB)]
set tracker         [open_block $::env(TRACKER_DB)]
if {$partition_start eq "" || $partition eq ""} {
  puts "VT SHARE FAIL ([llength $failures])"
  exit 1
}
puts "vt_share: partition $::env(PARTITION_DB)"
puts "vt_share: top $::env(TRACKER_DB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "vt_share: altered by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ============================================================================
# Vt counts
# ============================================================================
# Taps, fill and decap carry no logic and are left out. A master that is
# neither a block nor one of the three flavours is an unparsed cell.
set slvt_limit 32.0

proc count_flavours {level block} {
  set counts [dict create L 0 R 0 SL 0]
  set unknown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      fail "$level: [$inst getName] has master $name of no known Vt"
      incr unknown
      continue
    }
    dict incr counts $flavour
  }
  return $counts
}

proc report_shares {label counts} {
  global slvt_limit
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$cells == 0} {
    fail "$label: no standard cells"
    return
  }
  puts [format "FIGURE %s_cells %d" $label $cells]
  foreach {flavour key} {SL slvt L lvt R rvt} {
    puts [format "FIGURE %s_%s_share_pct %.1f" $label $key [expr {100.0 * [dict get $counts $flavour] / $cells}]]
  }
  set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
  if {$slvt > $slvt_limit} {
    fail [format "%s: SLVT share %.1f%% over %.0f%%" $label $slvt $slvt_limit]
  }
}

# Without the top's database only the partition is reported.
set partition_counts [count_flavours xpm_partition $partition]
report_shares partition $partition_counts
if {$tracker ne ""} {
  set tracker_counts [count_flavours xpm_tracker $tracker]
  set total_counts [dict create]
  foreach flavour {L R SL} {
    dict set total_counts $flavour [expr {8 * [dict get $partition_counts $flavour] + [dict get $tracker_counts $flavour]}]
  }
  report_shares top   $tracker_counts
  report_shares total $total_counts
}

# ============================================================================
# Starting utilization
# ============================================================================
# Cells and the SRAM over the core, taps and end caps aside, as the outline
# was sized.
set utilization_target    0.52
set utilization_tolerance 0.01

set dbu [$partition_start getDbUnitsPerMicron]
set area 0.0
foreach inst [$partition_start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$partition_start getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "xpm_partition: the floorplan has no core area"
} else {
  set utilization [expr {$area / $core_area}]
  puts [format "FIGURE partition_start_utilization_pct %.1f" [expr {100 * $utilization}]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "xpm_partition: starting utilization %.3f, not %.2f +-%.2f" \
      $utilization $utilization_target $utilization_tolerance]
  }
}

# ============================================================================
# Top channels
# ============================================================================
# North, south, west and east channels run from the die edge to the nearest
# partition, the others between neighbours. The gap that holds the band is
# not a channel.
set channel_limit 10.0

if {$tracker eq ""} {
  puts "VT SHARE FAIL ([llength $failures])"
  exit 1
}
set dbu [$tracker getDbUnitsPerMicron]
set boxes {}
foreach inst [$tracker getInsts] {
  if {[[$inst getMaster] getName] eq "xpm_partition"} {
    lappend boxes [list [$inst getName] [$inst getBBox]]
  }
}
set boxes [lsort -dictionary -index 0 $boxes]
if {[llength $boxes] != 8} {
  fail "xpm_tracker: [llength $boxes] partitions, not eight"
} else {
  set die [$tracker getDieArea]
  set channels {}
  lappend channels north [expr {[$die yMax] - [[lindex $boxes 0 1] yMax]}]
  lappend channels south [expr {[[lindex $boxes 7 1] yMin] - [$die yMin]}]
  for {set index 0} {$index < 7} {incr index} {
    if {$index == 3} continue
    lappend channels "between_$index" [expr {[[lindex $boxes $index 1] yMin] - [[lindex $boxes [expr {$index + 1}] 1] yMax]}]
  }
  set west [tcl::mathfunc::min {*}[lmap entry $boxes {expr {[[lindex $entry 1] xMin] - [$die xMin]}}]]
  set east [tcl::mathfunc::min {*}[lmap entry $boxes {expr {[$die xMax] - [[lindex $entry 1] xMax]}}]]
  lappend channels west $west east $east

  set widest 0.0
  foreach {name width} $channels {
    set width [expr {double($width) / $dbu}]
    if {$width < 0} {
      fail [format "xpm_tracker: %s channel is negative (%.2f um), partitions overlap" $name $width]
    }
    if {$width > $channel_limit} {
      fail [format "xpm_tracker: %s channel is %.2f um wide, over %.0f" $name $width $channel_limit]
    }
    set widest [expr {max($widest, $width)}]
  }
  puts [format "FIGURE top_widest_channel_um %.2f" $widest]
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failures]} {
  puts "VT SHARE FAIL ([llength $failures])"
  exit 1
}
puts "VT SHARE PASS"
