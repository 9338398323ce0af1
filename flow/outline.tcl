# ============================================================================
# outline.tcl  Partition outline from cell area and top aspect ratio
# ============================================================================
set utilization   0.52
set top_aspect    1.6
set band_height   20.0
set channel       4.5
set row_height    0.27
set site_width    0.054
set margin_x      0.216
set margin_y      0.27
set partitions    8
set channels      10

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [scan_cell_area $block]

set core_area [expr {($scan_area + $macro_area) / $utilization}]
set linear [expr {$band_height + ($channels - 2 * $top_aspect) * $channel}]
set width [expr {($linear + sqrt($linear * $linear + 4 * $top_aspect * $partitions * $core_area)) / (2 * $top_aspect)}]
set rows [expr {int(ceil($core_area / $width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set partition_width [expr {$core_width + 2 * $margin_x}]
set partition_height [expr {$core_height + 2 * $margin_y}]
set top_width [expr {$partition_width + 2 * $channel}]
set top_height [expr {$partitions * $partition_height + $band_height + $channels * $channel}]

set lines {}
lappend lines [format "%-28s %10.1f" "synthesized cell area um2" $cell_area]
lappend lines [format "%-28s %10.1f" "cell area with scan um2" $scan_area]
lappend lines [format "%-28s %10.1f" "macro area um2" $macro_area]
lappend lines [format "%-28s %10.2f" "utilization" $utilization]
lappend lines [format "%-28s %10.1f" "core area um2" $core_area]
lappend lines [format "%-28s %10.3f" "partition width um" $partition_width]
lappend lines [format "%-28s %10.3f" "partition height um" $partition_height]
lappend lines [format "%-28s %10d" "partition rows" $rows]
lappend lines [format "%-28s %10d" "partition sites" $sites]
lappend lines [format "%-28s %10.2f" "utilization at outline" [expr {($scan_area + $macro_area) / $core_width / $core_height}]]
lappend lines [format "%-28s %10.1f" "top width um" $top_width]
lappend lines [format "%-28s %10.1f" "top height um" $top_height]
lappend lines [format "%-28s %10.3f" "top aspect" [expr {$top_height / $top_width}]]
set file [open $::env(LEVEL_DIR)/reports/outline.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
