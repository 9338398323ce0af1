# ============================================================================
# grid_pin_access.tcl  Cut the top's M5 supply straps back from partition pins
# ============================================================================
# A session of its own after the top's global route (back_end.mk,
# GRT_POST_TCL): it reads the global-routed database and writes it again
# with the cut, before detailed routing.
#
# The band and the channels carry the partitions' own grid, with M5 straps
# at 5.4 um from the die's origin. The partitions stand 9.936 um from it, so
# those straps do not keep to the partitions' own strap tracks, and some end
# on the track of a partition's M5 signal pin a fraction of a micron from the
# partition's edge. Run 036's detailed route kept 13 violations between such
# pins and the VSS straps that end 0.177 um below u_partition_1 (M5 spacing
# and end-of-line spacing, unchanged from its fifth iteration on): the pin
# can only be reached along its own track from outside the partition, and
# the strap holds that track.
#
# For each M5 signal pin on a partition's north or south edge, every supply
# shape within PIN_ACCESS_MARGIN of the pin's track and within
# PIN_ACCESS_DEPTH of the edge is removed: M5 strap ends are cut back to that
# depth, and the via stacks (V2 to V5, with their M3 and M4 pads) inside the
# cut part go with them. Rails (M1, M2) and the M6 straps stay. Each strap
# keeps its vias further from the edge, so every rail keeps its connections
# through the straps beside it. The stage fails if a cut leaves a strap
# shorter than PIN_ACCESS_MIN_STRAP.
read_db $::env(LEVEL_DIR)/5_2_grt.odb
if {![grt::have_routes]} {
  error "grid_pin_access: the database holds no global route"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.15 * $dbu)}]
set depth [expr {round(0.6 * $dbu)}]
set min_strap [expr {round(1.0 * $dbu)}]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]

# M5 signal pins on the north and south edges of every partition, as
# (x1 x2 edge_y side) in the top's coordinates.
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "xpm_partition"} { continue }
  set bbox [$inst getBBox]
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "grid_pin_access: [$inst getName] in $orient, only R0 and MX are handled"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m5} { continue }
        if {$orient eq "R0"} {
          set y1 [expr {$oy + [$shape yMin]}]
          set y2 [expr {$oy + [$shape yMax]}]
        } else {
          set y1 [expr {$oy + $height - [$shape yMax]}]
          set y2 [expr {$oy + $height - [$shape yMin]}]
        }
        set x1 [expr {$ox + [$shape xMin]}]
        set x2 [expr {$ox + [$shape xMax]}]
        if {$y1 == [$bbox yMin]} {
          lappend pins [list $x1 $x2 $y1 south]
        } elseif {$y2 == [$bbox yMax]} {
          lappend pins [list $x1 $x2 $y2 north]
        }
      }
    }
  }
}
if {![llength $pins]} {
  error "grid_pin_access: no M5 pin on a partition's north or south edge"
}

# Supply shapes: M5 straps, and the vias and pads of their stacks.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set straps {}
set stack {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom in {M2 M3 M4 M5} && $top in {M3 M4 M5 M6}} { lappend stack $box }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5"} {
          lappend straps $box
        } elseif {$layer in {M3 M4} && [$box getWireShapeType] eq "DRCFILL"} {
          lappend stack $box
        }
      }
    }
  }
}

# Stack shapes by 1 um column of their left edge, with their box.
set bucket_size $dbu
set stack_buckets [dict create]
foreach via $stack {
  set entry [list $via [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
  foreach bucket [lsort -unique [list [expr {[$via xMin] / $bucket_size}] [expr {[$via xMax] / $bucket_size}]]] {
    dict lappend stack_buckets $bucket $entry
  }
}

# The zone of each pin: its track widened by the margin, up to the depth
# outside the partition's edge.
proc in_zone {box zone} {
  lassign $zone x1 x2 y1 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}
set zones {}
foreach pin $pins {
  lassign $pin x1 x2 edge side
  if {$side eq "south"} {
    lappend zones [list [expr {$x1 - $margin}] [expr {$x2 + $margin}] [expr {$edge - $depth}] $edge $side]
  } else {
    lappend zones [list [expr {$x1 - $margin}] [expr {$x2 + $margin}] $edge [expr {$edge + $depth}] $side]
  }
}

# Cut the straps: a strap that enters a zone is shortened to the zone's
# outer bound; the strap's stack vias inside the cut part are removed.
set cut_straps 0
set removed_vias 0
foreach box $straps {
  set hits {}
  foreach zone $zones {
    if {[in_zone $box $zone]} { lappend hits $zone }
  }
  if {![llength $hits]} { continue }
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  foreach zone $hits {
    lassign $zone zx1 zx2 zy1 zy2 side
    if {$side eq "south"} {
      if {$y1 >= $zy1} { error "grid_pin_access: strap at x [expr {$x1 / double($dbu)}] lies inside a zone" }
      set y2 [expr {min($y2, $zy1)}]
    } else {
      if {$y2 <= $zy2} { error "grid_pin_access: strap at x [expr {$x1 / double($dbu)}] lies inside a zone" }
      set y1 [expr {max($y1, $zy2)}]
    }
  }
  if {$y2 - $y1 < $min_strap} {
    error [format "grid_pin_access: strap at x %.3f would keep %.3f um" [expr {$x1 / double($dbu)}] \
      [expr {($y2 - $y1) / double($dbu)}]]
  }
  set swire [$box getSWire]
  set type [$box getWireShapeType]
  set old_y1 [$box yMin]
  set old_y2 [$box yMax]
  # Stack shapes of this strap that fall outside its new extent go too.
  foreach bucket [lsort -unique [list [expr {$x1 / $bucket_size}] [expr {$x2 / $bucket_size}]]] {
    if {![dict exists $stack_buckets $bucket]} { continue }
    foreach entry [dict get $stack_buckets $bucket] {
      lassign $entry via vx1 vy1 vx2 vy2
      if {[info exists removed($via)]} { continue }
      if {$vx2 <= $x1 || $vx1 >= $x2} { continue }
      if {$vy2 <= $old_y1 || $vy1 >= $old_y2} { continue }
      if {$vy1 >= $y1 && $vy2 <= $y2} { continue }
      odb::dbSBox_destroy $via
      set removed($via) 1
      incr removed_vias
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 $type
  incr cut_straps
}
puts [format "grid_pin_access: %d M5 pins on partition edges, %d straps cut back, %d stack shapes removed" \
  [llength $pins] $cut_straps $removed_vias]
write_db $::env(LEVEL_DIR)/5_2_grt.odb
