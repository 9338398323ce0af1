# ============================================================================
# grid_edge.tcl  Top M8 straps over their end stacks
# ============================================================================
# The top's M8 straps end with the M9 pattern (1.167 um from the west
# edge), and the first stack of the band's straps stands on the M7 track at
# 1.168 um, so its V7 pad left a 26 nm sliver of M8 past the strap's end
# (24 markers of M8.L.1 in sign-off's DRC of run 039). The straps are drawn
# out over the pads of their stacks on the routed database.
proc extend_straps_over_stacks {} {
  set block [ord::get_db_block]
  set extended 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set straps {}
      set pads {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [string match stack_v7_* [$via getName]]} {
            lappend pads [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
          lappend straps $box
        }
      }
      foreach strap $straps {
        set x1 [$strap xMin]
        set x2 [$strap xMax]
        foreach pad $pads {
          lassign $pad left right y
          if {$y < [$strap yMin] || $y > [$strap yMax]} continue
          set x1 [expr {min($x1, $left)}]
          set x2 [expr {max($x2, $right)}]
        }
        if {$x1 == [$strap xMin] && $x2 == [$strap xMax]} continue
        set y1 [$strap yMin]
        set y2 [$strap yMax]
        set layer [$strap getTechLayer]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr extended
      }
    }
  }
  puts "grid_edge: $extended M8 straps drawn out over their end stacks"
  return $extended
}
