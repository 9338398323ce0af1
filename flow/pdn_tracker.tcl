# ============================================================================
# pdn_tracker.tcl  Top power grid, M1 to M9
# ============================================================================
set design_input $::env(LEVEL_DIR)/2_floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Band and channel grid
# ============================================================================
# The band and the channels carry the partitions' own grid, rails on M1 and
# M2 with M5 and M6 straps at the same pitch, cut at the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ============================================================================
# M8 straps over every M6 strap
# ============================================================================
# Each M6 strap, a partition's supply pin or a strap of the band and the
# channels, gets an M8 strap of the same outline above it. Stacked vias join
# them on M7 tracks two places away from the reserved ones, so that no M7
# landing pad touches a reserved track, and M7 carries no strap.
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set stack_tracks {}
for {set index 2} {$index < [llength $m7_tracks]} {incr index 8} {
  lappend stack_tracks [lindex $m7_tracks $index]
}

set m8_straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpm_partition"} continue
    foreach shape [[$inst findITerm $name] getGeometries] {
      lassign $shape layer rect
      if {$layer eq $m6} {
        lappend straps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
    set y [expr {($y1 + $y2) / 2}]
    foreach x $stack_tracks {
      if {$x < $x1 + 60 || $x > $x2 - 60} continue
      odb::dbSBox_create $swire $via67 $x $y STRIPE
      odb::dbSBox_create $swire $via78 $x $y STRIPE
      incr stacks
    }
  }
  dict set m8_straps $name $straps
  puts "pdn: $name [llength $straps] M8 straps, $stacks stacked vias from M6"
}

# ============================================================================
# M9 straps and supply pins
# ============================================================================
# Vertical M9 straps, VDD and VSS alternating every 5.4 um, cross every M8
# strap and are the block's supply pins. Each crossing of the same net gets
# two rows of V8 cuts at the kit's 0.114 um cut pitch over their overlap.
set dbu        [$block getDbUnitsPerMicron]
set m9_width   [expr {round(1.6 * $dbu)}]
set m9_pitch   [expr {round(10.8 * $dbu)}]
set m9_offset  [expr {round(2.0 * $dbu)}]
set cut_pitch  [expr {round(0.114 * $dbu)}]
set core       [$block getCoreArea]
set die        [$block getDieArea]

foreach name {VDD VSS} shift {0 0.5} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $net setSpecial
  set cuts 0
  for {set x [expr {[$core xMin] + $m9_offset + round($shift * $m9_pitch)}]} \
      {$x + $m9_width <= [$core xMax]} {incr x $m9_pitch} {
    odb::dbSBox_create $swire $m9 $x [$die yMin] [expr {$x + $m9_width}] [$die yMax] STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 $x [$die yMin] [expr {$x + $m9_width}] [$die yMax]
    $pin setPlacementStatus FIRM

    foreach strap [dict get $m8_straps $name] {
      lassign $strap x1 y1 x2 y2
      set low [expr {max($x, $x1) + $cut_pitch}]
      set high [expr {min($x + $m9_width, $x2) - $cut_pitch}]
      if {$high < $low} continue
      set y [expr {($y1 + $y2) / 2}]
      for {set cut_x $low} {$cut_x <= $high} {incr cut_x $cut_pitch} {
        foreach cut_y [list [expr {$y - $cut_pitch / 2}] [expr {$y + $cut_pitch / 2}]] {
          odb::dbSBox_create $swire $via89 $cut_x $cut_y STRIPE
          incr cuts
        }
      }
    }
  }
  puts "pdn: $name M9 straps with $cuts V8 cuts"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/3_pdn.odb
