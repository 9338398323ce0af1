# ============================================================================
# report_place.tcl  Timing and area at placement, slow corner
# ============================================================================
set design_input $::env(LEVEL_DIR)/4_place.odb
source flow/load.tcl
source flow/flow_sdc.tcl
estimate_parasitics -placement

set reports $::env(LEVEL_DIR)/reports

# ============================================================================
# Paths
# ============================================================================
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
check_setup -verbose > $reports/4_place_check_setup.rpt

# ============================================================================
# Worst endpoints
# ============================================================================
# One line for each of the worst endpoints, with the cells that the path
# passes through, for comparison against the RTL's pipeline stages.
set lines {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  lappend lines [format "%8.1f %4d  %s -> %s" [get_property $path_end slack] \
    [expr {[llength [lsort -unique $cells]] - 2}] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# ============================================================================
# Summary
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[$master isBlock] || [$master isEndCap]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $reports/4_place_summary.txt w]
puts $summary [format "%-18s %10.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-18s %10.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-18s %10.1f" hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-18s %10d" instances $instances]
puts $summary [format "%-18s %10.1f" cell_area_um2 $cell_area]
puts $summary ""
puts $summary "slack_ps stages  startpoint -> endpoint"
puts $summary [join $lines \n]
close $summary
puts [exec cat $reports/4_place_summary.txt]
