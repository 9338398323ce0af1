# ============================================================================
# alter.tcl  Databases altered to miss each Vt and floorplan target
# ============================================================================
# Sourced by scripts/vt_share.tcl through CHECK_CASE.

# Every LVT cell of the partition swapped to its SLVT twin
set db [$partition getDb]
foreach inst [$partition getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
  }
}

# A third of the floorplan's cells removed
set count 0
foreach inst [$partition_start getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 3 == 0} { odb::dbInst_destroy $inst }
}

# The top's die widened by 12 um on the east side
if {$tracker ne ""} {
  set die [$tracker getDieArea]
  $tracker setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 12000}] [$die yMax]]
}
