# ============================================================================
# clock_tree_partition.tcl  Partition clock tree, SRAM clock pins, trunks
# ============================================================================
# Sourced by cts.tcl at the top level (CLOCK_TREE_TCL), with the database,
# the flow's SDC and the stage reports loaded.
# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder gives macro clock pins a tree of their own, which clocks
# the SRAM well ahead of the flops around it. Its clock pins leave the gated
# net here and join the nearest leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm
    puts "cts: [$iterm getName] leaves [[$iterm getNet] getName]"
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 2} {
  error "cts: expected the SRAM's two clock pins, found [llength $sram_clock_pins]"
}

# ============================================================================
# Tree
# ============================================================================
# One buffer size keeps the stages alike on the free and the gated branch.
# Clusters of 20 sinks within 20 um left 85 leaf buffers, and the nets that
# fed them spanned up to 87 um with 12 loads, which reached 69 ps at SS on
# the extracted layout. Clusters of 12 within 12 um give smaller regions to
# the last tree level, and every pin of the tree stays under 60 ps at SS.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list                     $clock_buffer \
  -root_buf                     $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         12 \
  -sink_clustering_max_diameter 12 \
  -repair_clock_nets

# ============================================================================
# SRAM on the register tree
# ============================================================================
# Each SRAM clock pin loads a net like 50 flops do, so both pins get a leaf
# buffer of their own beside them. It hangs on the net that feeds the
# nearest leaf buffer, which keeps it at the leaves' depth and latency. The
# two pins' 50 fF took a BUFx12 to 65 ps at SS, so this leaf is a BUFx16f.
lassign [[lindex $sram_clock_pins 0] getAvgXY] found pin_x pin_y
set nearest ""
set nearest_distance 1e12
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  set leaf 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isClocked]} { set leaf 1 }
  }
  if {!$leaf} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}

set parent [[$nearest findITerm A] getNet]
set load_pins {}
foreach iterm $sram_clock_pins {
  $iterm connect $parent
  lappend load_pins [get_pins [$iterm getName]]
}
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
  -location [list [expr {$pin_x / double($dbu) + 2.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name clkbuf_sram -net_name clknet_sram
puts "cts: SRAM clock pins on clkbuf_sram, fed from [$parent getName] beside [$nearest getName]"

# ============================================================================
# Trunks apart from leaves
# ============================================================================
source flow/clock_trunks.tcl
split_clock_trunks $clock_buffer clkbuf_trunk_leaf

# ============================================================================
# Trunk drivers
# ============================================================================
# On run 028's extracted layout the free branch's one trunk level, a BUFx12
# feeding 14 leaf buffers over 58 x 26 um, left its own output at 49.2 ps
# and the farthest leaf's input at 65.4 ps at SS (12 pins over 60 ps); the
# wire adds 16 ps, the driver the rest. Every tree buffer that feeds more
# than 8 other tree buffers is therefore the kit's strongest buffer, a
# BUFx24 of the same flavour; the tree keeps its shape and levels.
set trunk_buffer BUFx24_ASAP7_75t_L
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set buffers 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [clock_trunk_is_buffer $load]} { incr buffers }
  }
  if {$buffers > 8} {
    replace_cell [get_cells [$inst getName]] $trunk_buffer
    incr upsized
    puts "cts: [$inst getName] feeds $buffers tree buffers and becomes $trunk_buffer"
  }
}
puts "cts: $upsized trunk drivers upsized"
