# ============================================================================
# floorplan_partition.tcl  Partition outline, SRAM, pins and taps
# ============================================================================
set design_input $::env(LEVEL_DIR)/1_synth.v
source flow/load.tcl
set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================
source flow/cell_area.tcl
source flow/outline.tcl
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $partition_width $partition_height] \
  -core_area [list $margin_x $margin_y [expr {$partition_width - $margin_x}] [expr {$partition_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Scan
# ============================================================================
source flow/scan_replace.tcl

# ============================================================================
# SRAM
# ============================================================================
# The symbols wait in the SRAM between the estimation lane in the western
# third and the output rotation in the eastern half. It stands at 40% of the
# width against the north edge, away from the band, and is mirrored (MY) so
# that its pins on the M4 edge face east toward the read register.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend srams $inst }
}
if {[llength $srams] != 1} {
  error "floorplan: expected one fakeregfile_64x64, found [llength $srams]"
}
set sram [lindex $srams 0]
set dbu [$block getDbUnitsPerMicron]
set sram_width  [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_x [expr {round((0.40 * $partition_width - $sram_width / 2) / 0.054) * 0.054}]
# Its supply and signal pins sit on M4 tracks only when y is a multiple of
# the M4 pitch, so the flush position is rounded down to it.
set sram_y [expr {floor(($partition_height - $margin_y - $sram_height) / 0.048) * 0.048}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation MY

# ============================================================================
# Pins
# ============================================================================
# Symbols cross west to east, bit 0 at the north, so that the top's channels
# run straight to R0 copies. The band side is the south edge.
proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$port\[$bit\]" }
  return $bits
}

set west [concat [bus_bits sym_in_data 64] sym_in_valid sym_in_start]
set east [bus_bits sym_out_data 64]
set gradient [concat [bus_bits gradient_data 64] gradient_valid]
set matrix [concat [bus_bits matrix_data 144] matrix_valid]
set middle [concat [bus_bits config_block_length 2] [bus_bits config_constellation 2] \
  [bus_bits config_slicer_scale 8] config_enable dsp_clk dsp_reset scan_enable \
  [bus_bits scan_in 4] [bus_bits scan_out 4]]

# The 145 matrix pins and the configuration pins need about 75 um of edge
# at the 0.432 um pin pitch, so the centre region spans 0.33 to 0.80.
set estimation_lane [format "%.3f-%.3f" [expr {0.02 * $partition_width}] [expr {0.30 * $partition_width}]]
set centre          [format "%.3f-%.3f" [expr {0.33 * $partition_width}] [expr {0.80 * $partition_width}]]

set_io_pin_constraint -group -order -pin_names [lreverse $west] -region left:*
set_io_pin_constraint -group -order -pin_names [lreverse $east] -region right:*
set_io_pin_constraint -group -order -pin_names $gradient -region bottom:$estimation_lane
set_io_pin_constraint -group -order -pin_names $matrix -region bottom:$centre
set_io_pin_constraint -pin_names $middle -region bottom:$centre
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.432 -corner_avoidance 0.5

# ============================================================================
# Rows and taps
# ============================================================================
# Rows stop 1.2 um short of the SRAM, which keeps cells out of its halo.
tapcell -distance 25 -halo_width_x 1.2 -halo_width_y 1.2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $::env(LEVEL_DIR)/2_floorplan.odb
