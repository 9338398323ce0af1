# ============================================================================
# alter.tcl  Two west-edge lane pins swapped
# ============================================================================
# Sourced by scripts/pin_order.tcl through CHECK_CASE. Bit 0 of lane 0 and
# bit 32 of lane 1 trade their shapes, which puts lane 1 north of lane 0 at
# either level.
set first  [$block findBTerm {sym_in_data[0]}]
set second [$block findBTerm {sym_in_data[32]}]

# Shapes of each pin
set shapes {}
foreach bterm [list $first $second] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  lappend shapes $boxes
}

# Each pin rebuilt on the other's shapes
foreach bterm [list $second $first] boxes $shapes {
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus PLACED
}
