# ============================================================================
# floorplan_tracker.tcl  Top outline, partitions, band, pins and taps
# ============================================================================
set design_input $::env(LEVEL_DIR)/1_synth.v
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# Eight partitions stand in one column with the band between the fourth and
# the fifth. Ten channels (north, south, six between partitions, two beside
# the band) take the width that makes the die 1.6 times as tall as wide.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xpm_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 8} {
  error "floorplan: expected eight xpm_partition instances, found [dict size $partitions]"
}
set names [lsort -dictionary [dict keys $partitions]]
set master [[dict get $partitions [lindex $names 0]] getMaster]

set row_height       0.27
set site_width       0.054
set margin_x         0.216
set margin_y         0.27
set aspect           1.6
set partition_width  [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set utilization      0.52

# The band holds the top's own cells at the partitions' starting
# utilization, and is never lower than 20 um.
source flow/cell_area.tcl
set band_cells [scan_cell_area $block]
set band_height [expr {max(20.0, $band_cells / $utilization / $partition_width)}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]

set channel [expr {($aspect * $partition_width - 8 * $partition_height - $band_height) / (10 - 2 * $aspect)}]
set channel [expr {min(max($channel, 4.3), 5.0)}]
set channel_y [expr {round($channel / $row_height) * $row_height}]
set die_height [expr {8 * $partition_height + $band_height + 10 * $channel_y}]

# The partition's outline assumes the band at its least height. A taller
# band leaves the die too tall for its width, so the west and east channels
# widen toward the aspect ratio, up to the 10 um that a channel may have.
# place_macro then snaps each partition to the routing tracks, by up to one
# M4/M5 pitch (0.048 um; run 030 asked 9.990 um and got 10.03 west and
# 9.95 east), so the channel asked stays that pitch under the limit.
set channel_x [expr {min(max(($die_height / $aspect - $partition_width) / 2, $channel), 10.0 - 0.048)}]
set channel_x [expr {floor($channel_x / $site_width) * $site_width}]
set die_width [expr {$partition_width + 2 * $channel_x}]

puts [format "outline: partition %.3f x %.3f um, channels %.3f (x) %.3f (y) um" \
  $partition_width $partition_height $channel_x $channel_y]
puts [format "outline: band %.2f um for %.1f um2 of cells with scan" $band_height $band_cells]
puts [format "outline: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Scan
# ============================================================================
source flow/scan_replace.tcl

# ============================================================================
# Partitions
# ============================================================================
# North of the band the partitions stand R0 and south of it MX, so that the
# band side of every partition faces the band.
set pitch [expr {$partition_height + $channel_y}]
set band_top [expr {$die_height - 4 * $pitch - $channel_y}]
set band_bottom [expr {$band_top - $band_height}]
set partition_y {}
for {set index 0} {$index < 8} {incr index} {
  if {$index < 4} {
    set y [expr {$die_height - ($index + 1) * $pitch}]
    set orientation R0
  } else {
    set y [expr {$band_bottom - ($index - 3) * $pitch}]
    set orientation MX
  }
  lappend partition_y $y
  place_macro -macro_name [lindex $names $index] -location [list $channel_x $y] -orientation $orientation
}

# ============================================================================
# Band
# ============================================================================
# The top's own cells are held to the band, and the port buffers added below
# stay free, so that they settle in the west and east channels.
set band [odb::dbRegion_create $block band]
odb::dbBox_create $band [expr {round($margin_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($die_width - $margin_x) * $dbu)}] [expr {round($band_top * $dbu)}]
set band_cells [odb::dbGroup_create $band band_cells]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $band_cells addInst $inst }
}
buffer_ports -inputs -outputs

# ============================================================================
# Pins
# ============================================================================
# Symbols enter and leave in the equalizer's lane order, lane 0 and bit 0 at
# the north, beside the partition that owns them. Valid and start enter and
# leave at the band's ends. Everything else is on the north edge, with
# dsp_clk at its centre above the band's clock root.
proc bus_bits {port first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} { lappend bits "$port\[$bit\]" }
  return $bits
}
proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

for {set index 0} {$index < 8} {incr index} {
  set y [lindex $partition_y $index]
  set region [span $y [expr {$y + $partition_height}]]
  set_io_pin_constraint -group -order -region left:$region \
    -pin_names [lreverse [bus_bits sym_in_data [expr {64 * $index}] 64]]
  set_io_pin_constraint -group -order -region right:$region \
    -pin_names [lreverse [bus_bits sym_out_data [expr {64 * $index}] 64]]
}
set_io_pin_constraint -pin_names {sym_in_valid sym_in_start} -region left:[span $band_bottom $band_top]
set_io_pin_constraint -pin_names {sym_out_valid sym_out_start} -region right:[span $band_bottom $band_top]

set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names dsp_clk -region top:[span [expr {$centre - 2}] [expr {$centre + 2}]]
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match sym_* $name] && $name ne "dsp_clk"} { lappend north $name }
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.432 -corner_avoidance 1.0

# ============================================================================
# Reserved M7 tracks
# ============================================================================
# Every fourth M7 track over the whole block is kept for the DSP's subcarrier
# buses. The blockages go in before the grid or any route uses M7.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved of [llength $tracks] M7 tracks reserved"

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance 25 -halo_width_x 0.5 -halo_width_y 0.5 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $::env(LEVEL_DIR)/2_floorplan.odb
