# ============================================================================
# clock_tree_tracker.tcl  Top clock trees and their balance to the partitions
# ============================================================================
# Sourced by cts.tcl at the top level (CLOCK_TREE_TCL), with the database,
# the flow's SDC and the stage reports loaded. Builds the trunks of dsp_clk
# and hclk by hand in the channels, the band's own trees, and pads each
# branch until the partitions' registers and the band's are balanced; ends
# with the new cells legalized.
# The trunks, branches and padding are built here of BUFx16f, and the band's
# own trees of BUFx12, their upper levels of BUFx24. The tree builder skips a net whose driver is one of
# its own buffers, which the roots of the band's trees would otherwise be.
set clock_cell BUFx16f_ASAP7_75t_L
set tree_cell  BUFx12_ASAP7_75t_L

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Inserts a clock buffer ahead of the loads and names it and its output net
# (clknet_ and the buffer's name), which insert_buffer would number. A cell
# and a net of one name would stop the sign-off netlist reader. The new net
# is marked as a clock net, which the parasitic estimate and the router's
# clock layers read.
proc clock_buffer {net loads x y name} {
  set inst [insert_buffer -buffer_cell $::clock_cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name clknet_$name]
  set db_inst [sta::sta_to_db_inst $inst]
  set db_net [[$db_inst getFirstOutput] getNet]
  $db_net rename clknet_$name
  $db_net setSigType CLOCK
  [[$db_inst findITerm A] getNet] setSigType CLOCK
  $db_inst rename $name
  return $inst
}

# Legalizes the new cells and fixes the hand-built clock buffers where they
# landed, so that later legalization moves no stage of the trunk.
# The root gate is fixed too, so that its input net, which the router takes
# for a leaf, stays as short as the buffer beside it makes it.
proc settle_clock_buffers {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(dsp|hclk)_} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]
        || [lsearch -exact $::port_buffer_names [$inst getName]] >= 0} {
      $inst setPlacementStatus FIRM
    }
  }
  estimate_parasitics -placement
}

# ============================================================================
# Floorplan landmarks
# ============================================================================
set band [lindex [[$block findRegion band] getBoundaries] 0]
set band_bottom [um [$band yMin]]
set band_top [um [$band yMax]]
set centre_y [expr {($band_bottom + $band_top) / 2}]

set partitions {}
set spans [list [list $band_bottom $band_top]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xpm_partition"} continue
  lappend partitions $inst
  lappend spans [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
}
if {[llength $partitions] != 8} {
  error "cts: expected eight partitions, found [llength $partitions]"
}

# The channels between the partitions and the band, south to north
set channels {}
set spans [lsort -real -index 0 $spans]
for {set index 1} {$index < [llength $spans]} {incr index} {
  lappend channels [list [lindex $spans $index-1 1] [lindex $spans $index 0]]
}

# Middle of the channel that a partition or band edge borders
proc channel_beside {edge} {
  foreach channel $::channels {
    lassign $channel low high
    if {abs($low - $edge) < 0.01 || abs($high - $edge) < 0.01} { return [expr {($low + $high) / 2}] }
  }
  error "cts: no channel borders y $edge"
}

# Middles of the channels between a clock pin on the north edge and the
# band, north to south
proc trunk_channels {port_y} {
  set found {}
  foreach channel $::channels {
    set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    if {$y > $::band_top && $y < $port_y} { lappend found $y }
  }
  return [lsort -real -decreasing $found]
}

# Runs a net south through a repeater in each of the channels and returns the
# last repeater's net. At 48.6 um between repeaters the next stage's inputs
# see at most 27 ps at SS on the extracted layout, where one repeater for
# the whole height left 76 ps.
proc trunk_run {net loads x port_y name} {
  set count 0
  foreach y [trunk_channels $port_y] {
    set net [output_net [clock_buffer $net $loads $x $y ${name}_[incr count]]]
    set loads [net_loads $net]
  }
  return $net
}

# ============================================================================
# Port buffers
# ============================================================================
# The port buffers that the floorplan put on both clock inputs become the
# roots of the trunks, sized as clock buffers.
foreach clock {dsp_clk hclk} {
  set loads [net_loads [get_nets [[[$block findBTerm $clock] getNet] getName]]]
  if {[llength $loads] != 1} {
    error "cts: $clock drives [llength $loads] pins, expected its port buffer alone"
  }
  set port_buffer($clock) [get_cells -of_objects [lindex $loads 0]]
  replace_cell $port_buffer($clock) $clock_cell
  [[$block findBTerm $clock] getNet] setSigType CLOCK
  set box [[$block findBTerm $clock] getBBox]
  set port_x($clock) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y($clock) [um [$box yMin]]
  puts "cts: $clock root [get_full_name $port_buffer($clock)] at [format %.3f $port_x($clock)]"
}

# Each port buffer stands just inside the die below its pin, so that the
# port's net is a stub. Placed where global placement left it, hclk's buffer
# was reached by a net of 17 fF, into which repair then put a buffer whose
# input read 87.5 ps at SS on the extracted top (run 029).
set port_buffer_names {}
set dbu [$block getDbUnitsPerMicron]
foreach clock {dsp_clk hclk} {
  set db_inst [sta::sta_to_db_inst $port_buffer($clock)]
  set width [[$db_inst getMaster] getWidth]
  set height [[$db_inst getMaster] getHeight]
  $db_inst setPlacementStatus PLACED
  $db_inst setLocation [expr {round($port_x($clock) * $dbu) - $width / 2}] \
    [expr {round($port_y($clock) * $dbu) - 2 * $height}]
  lappend port_buffer_names [$db_inst getName]
}

# ============================================================================
# dsp_clk trunk
# ============================================================================
# The trunk runs straight south from the pin on M7 to the band centre, with
# a repeater in every channel, and branches there.
set centre_x $port_x(dsp_clk)
set tree_net [output_net $port_buffer(dsp_clk)]
set tree_net [trunk_run $tree_net [net_loads $tree_net] $centre_x $port_y(dsp_clk) clk_dsp_trunk]
set centre_net [output_net [clock_buffer $tree_net [net_loads $tree_net] $centre_x $centre_y clk_dsp_centre]]

# ============================================================================
# Partition branches
# ============================================================================
# A branch buffer at each end of the band's centre line drives a spine on
# M7 along the partitions' clock pins, north and south alike, and each pin
# gets a leaf buffer in the channel it faces. Each spine is a chain with a
# repeater at every leaf but the last two, so that no stage drives more than
# one channel pitch of wire. The nearer partitions are padded to the later
# ones below.
set north_pins {}
set south_pins {}
foreach inst $partitions {
  set pin [get_pins [$inst getName]/dsp_clk]
  if {[um [[$inst getBBox] yMin]] >= $band_top} { lappend north_pins $pin } else { lappend south_pins $pin }
}
clock_buffer $centre_net $north_pins $centre_x [expr {$band_top - 1.0}] clk_dsp_north
clock_buffer $centre_net $south_pins $centre_x [expr {$band_bottom + 1.0}] clk_dsp_south

set spines {north {} south {}}
foreach inst $partitions {
  set pin [get_pins [$inst getName]/dsp_clk]
  lassign [[$inst findITerm dsp_clk] getAvgXY] found x y
  set box [$inst getBBox]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set leaf_y [channel_beside [um [$box yMin]]]
  } else {
    set leaf_y [channel_beside [um [$box yMax]]]
  }
  regexp {(\d+)$} [$inst getName] -> index
  set leaf [clock_buffer [get_nets -of_objects $pin] [list $pin] [um $x] $leaf_y clk_dsp_partition_$index]
  set side [expr {$leaf_y > $band_top ? "north" : "south"}]
  dict lappend spines $side [list [expr {abs($leaf_y - $centre_y)}] [um $x] $leaf_y [get_full_name $leaf]]
}

foreach side {north south} {
  set leaves [lsort -real -index 0 [dict get $spines $side]]
  for {set index 1} {$index < [llength $leaves] - 1} {incr index} {
    set loads {}
    foreach leaf [lrange $leaves $index end] {
      lappend loads [get_pins [lindex $leaf 3]/A]
    }
    lassign [lindex $leaves $index] distance x y
    clock_buffer [get_nets -of_objects [lindex $loads 0]] $loads $x $y clk_dsp_${side}_$index
  }
}

# ============================================================================
# Band branch
# ============================================================================
# The root gate has a driver of its own, so that no net feeds both the gate
# and registers, and the free registers hang on a second buffer.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] != 1} {
  error "cts: expected the band's root gate alone, found [llength $gates] clock gates"
}
set gate [lindex $gates 0]
# The RTL instantiates an ICGx2 (RVT). On run 037's extracted layout its
# output reached 71.4 ps at SS and the input of the band's first tree
# buffer 72.3 ps, over 60 ps; the same gate at x4 read 41.5 ps there on the
# same wires. The gate is the band's root driver and takes the x4 size of
# its flavour; its function and pins are the same.
set gate_cell ICGx4_ASAP7_75t_R
if {[get_property $gate ref_name] ne $gate_cell} {
  puts "cts: band root gate [get_full_name $gate] from [get_property $gate ref_name] to $gate_cell"
  replace_cell $gate $gate_cell
}
set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
set free_pins {}
foreach pin [net_loads $centre_net] {
  if {[get_full_name $pin] eq [get_full_name $gate_pin] || [string match clk_dsp_* [get_full_name $pin]]} continue
  lappend free_pins $pin
}
set gate_box [[sta::sta_to_db_inst $gate] getBBox]

set band_net [output_net [clock_buffer $centre_net [concat [list $gate_pin] $free_pins] $centre_x $centre_y clk_dsp_band]]
clock_buffer $band_net [list $gate_pin] [um [$gate_box xMin]] [um [$gate_box yMin]] clk_dsp_gate
set free_net [get_full_name [output_net [clock_buffer $band_net $free_pins $centre_x $centre_y clk_dsp_free]]]
set gated_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
puts "cts: band root gate [get_full_name $gate], [llength $free_pins] free registers"

# ============================================================================
# hclk trunk
# ============================================================================
# hclk serves the band alone. Its trunk runs south from the pin like
# dsp_clk's, to a buffer over the middle of the slave's registers.
set tree_net [output_net $port_buffer(hclk)]
set hclk_pins [net_loads $tree_net]
set x_sum 0.0
foreach pin $hclk_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set x_sum [expr {$x_sum + $x}]
}
set tree_net [trunk_run $tree_net $hclk_pins $port_x(hclk) $port_y(hclk) clk_hclk_trunk]
set hclk_net [get_full_name [output_net [clock_buffer $tree_net $hclk_pins [um [expr {$x_sum / [llength $hclk_pins]}]] $centre_y clk_hclk_band]]]

settle_clock_buffers

# ============================================================================
# Band trees
# ============================================================================
# Only the band's three leaf nets get trees. The trunk and branches above
# them stay as built. No dummy loads are hung on leaf nets, since a buffer
# there makes the net a trunk that the router does not keep on M6 and M7.
# Clusters of 20 sinks within 20 um gave a leaf of the matrix build's
# registers 71 ps at SS on the extracted layout, so they hold 12 within
# 12 um.
clock_tree_synthesis \
  -clk_nets                     [list $free_net $gated_net $hclk_net] \
  -buf_list                     $tree_cell \
  -root_buf                     $tree_cell \
  -sink_clustering_enable \
  -sink_clustering_size         12 \
  -sink_clustering_max_diameter 12 \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder leaves nets that feed both its next level and some
# registers; those registers move behind leaf buffers of their own, so that
# every net above the leaves routes on the clock layers.
source flow/clock_trunks.tcl
split_clock_trunks $tree_cell clk_band_leaf

# The band's upper tree levels span the band: a BUFx12 there drives two to
# four buffers over 77 to 109 um of wire (half-perimeter of the net). On
# run 039's extracted layout two such nets left the next level's inputs at
# 60.6 and 60.1 ps at SS, over 60 ps; the last level above the leaves was
# within 51 ps. Every tree buffer whose loads include a buffer that itself
# feeds buffers is therefore a BUFx24 of the same flavour; the last level
# above the leaves keeps its BUFx12, whose small input keeps the long nets
# above it light. Resized so on run 039's extracted layout (17 buffers),
# the worst clock pin read 58.1 ps at SS. Upsizing every level instead,
# the last level's larger inputs loaded those nets and the worst read
# 63.4 ps.
proc feeds_tree_buffer {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [clock_trunk_is_buffer $load]} { return 1 }
  }
  return 0
}
set upper_cell BUFx24_ASAP7_75t_L
set upper {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [clock_trunk_is_buffer $load] && [feeds_tree_buffer [$load getInst]]} {
      lappend upper [$inst getName]
      break
    }
  }
}
foreach name $upper {
  replace_cell [get_cells $name] $upper_cell
}
puts "cts: [llength $upper] upper band tree buffers to $upper_cell"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_cts_built

# ============================================================================
# Balance
# ============================================================================
set sinks [dsp_clock_sinks $block]

proc gated_minus_free {} {
  global sinks
  set free [dict get [mean_arrival dsp_clk [dict get $sinks free]] slow]
  set gated [dict get [mean_arrival dsp_clk [dict get $sinks gated]] slow]
  return [expr {$gated - $free}]
}

proc partition_minus_band {} {
  global sinks
  set pins [dict get [mean_arrival dsp_clk [dict get $sinks partition]] slow]
  set band [dict get [mean_arrival dsp_clk [concat [dict get $sinks free] [dict get $sinks gated]]] slow]
  return [expr {$pins + [partition_insertion slow] - $band}]
}

# Pads the branch into each load pin until the gap that the measure gives in
# ps at the slow corner is within half a stage. The first round adds one
# buffer, which gives the stage delay, and each later round as many as the
# gap left needs.
proc close_gap {name loads measure} {
  set gap [uplevel #0 $measure]
  set stage 15.0
  set count 0
  set round 1
  while {$gap > $stage / 2} {
    for {set added 0} {$added < $round} {incr added} {
      foreach load $loads {
        set pin [get_pins $load]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        clock_buffer [get_nets -of_objects $pin] [list $pin] [um $x] [um $y] \
          clk_dsp_pad_${name}_[incr ::pad_count($name)]
      }
    }
    settle_clock_buffers
    set padded [uplevel #0 $measure]
    set stage [expr {max(($gap - $padded) / $round, 1.0)}]
    set gap $padded
    incr count $round
    set round [expr {max(1, round($gap / $stage))}]
    if {$count > 30} {
      error "cts: $name branch still $gap ps early after $count buffers"
    }
  }
  puts [format "cts: %s branch padded with %d buffers, %.1f ps left" $name $count $gap]
}

# Partitions near the band are padded to the latest one first, then the
# free band registers to the gated ones, then the band to the partitions'
# registers.
proc partition_lag {pin} {
  global sinks
  set arrivals [dict get [pin_arrivals dsp_clk [dict get $sinks partition]] slow]
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [dict get $arrivals $pin]}]
}

foreach pin [dict get $sinks partition] {
  set name [get_full_name $pin]
  regexp {(\d+)/} $name -> index
  close_gap partition_$index clk_dsp_partition_$index/A [list partition_lag $name]
}
if {[gated_minus_free] > 0} {
  close_gap free clk_dsp_free/A gated_minus_free
} else {
  close_gap gated clk_dsp_gate/A {expr {-[gated_minus_free]}}
}
if {[partition_minus_band] > 0} {
  close_gap band clk_dsp_band/A partition_minus_band
} else {
  close_gap partitions {clk_dsp_north/A clk_dsp_south/A} {expr {-[partition_minus_band]}}
}

detailed_placement
