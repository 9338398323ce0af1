# ============================================================================
# flow_broken.tcl  A placed partition that misses every flow check
# ============================================================================
# Sourced by scripts/check_flow.tcl through CHECK_CASE.

# Constraints: a port that no longer exists, and outputs without delays
lappend sdc_files tests/cases/flow_broken.sdc
set sdc_timed tests/cases/flow_broken.sdc

# Macro: the SRAM pushed over the die's north edge and released
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[[$block getDieArea] yMax] - 1000}]
  }
}

# Supply: one cell's VDD pin left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
