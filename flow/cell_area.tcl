# ============================================================================
# cell_area.tcl  Standard-cell area of a level once scan is in
# ============================================================================
# Each DFFHQN counts at the area of the SDFH that will replace it.
proc scan_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
      set master [[ord::get_db] findMaster SDFH$suffix]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
