# ============================================================================
# pdn_tracker.tcl  Top power grid, M1 to M9
# ============================================================================
set design_input $::env(LEVEL_DIR)/2_floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Band and channel grid
# ============================================================================
# The band and the channels carry the partitions' own grid, rails on M1 and
# M2 with M5 and M6 straps at the same pitch, cut at the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ============================================================================
# Top grid dimensions
# ============================================================================
# M8 straps are 0.48 um wide, the widest below the kit's 0.5 um class, so
# straps of the two rails may stand 0.04 um apart and cover nine tenths of
# M8. M9 straps are 0.98 um wide, below the 1 um class, at that class's
# 0.5 um spacing. They cover M9 as 2 um straps at 1 um would, with twice the
# crossings, so a partition's pin is never more than 1.5 um from one.
set dbu         [$block getDbUnitsPerMicron]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set m6          [$tech findLayer M6]
set m8          [$tech findLayer M8]
set m9          [$tech findLayer M9]
set m8_width    [expr {round(0.48  * $dbu)}]
set m8_spacing  [expr {round(0.04  * $dbu)}]
set m9_width    [expr {round(0.98  * $dbu)}]
set m9_spacing  [expr {round(0.5   * $dbu)}]
set v8_cut      [expr {round(0.04  * $dbu)}]
set v8_pitch    [expr {round(0.114 * $dbu)}]
set v8_rows     2
set stack_cut   [expr {round(0.032 * $dbu)}]
set stack_pitch [expr {round(0.078 * $dbu)}]
set enclosure   [expr {round(0.011 * $dbu)}]
set edge_margin [expr {round(0.06  * $dbu)}]

# M9 pattern, centred on the die
set m9_pitch [expr {2 * ($m9_width + $m9_spacing)}]
set pairs    [expr {([$die dx] - $m9_width + $m9_pitch / 2) / $m9_pitch}]
set m9_span  [expr {(2 * $pairs - 1) * $m9_pitch / 2 + $m9_width}]
set m9_left  [expr {[$die xMin] + ([$die dx] - $m9_span) / 2}]
set m9_right [expr {$m9_left + $m9_span}]

# Via arrays of the kit's generate rules
proc via_array {name rule layers cut rows columns pitch bottom_enclosure top_enclosure} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  lassign $layers bottom_layer cut_layer top_layer
  set params [odb::dbViaParams]
  $params setBottomLayer      [$tech findLayer $bottom_layer]
  $params setCutLayer         [$tech findLayer $cut_layer]
  $params setTopLayer         [$tech findLayer $top_layer]
  $params setXCutSize         $cut
  $params setYCutSize         $cut
  $params setXCutSpacing      [expr {$pitch - $cut}]
  $params setYCutSpacing      [expr {$pitch - $cut}]
  $params setNumCutRows       $rows
  $params setNumCutCols       $columns
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure    [lindex $top_enclosure 0]
  $params setYTopEnclosure    [lindex $top_enclosure 1]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  $via setViaParams $params
  return $via
}

# ============================================================================
# M6 shapes that the top joins
# ============================================================================
# The partitions' supply pins and the straps of the band and the channels
# run across the block. The short straps of the east channel join the rest
# through M5.
set m6_shapes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$core dx] / 2} {
        lappend m6_shapes [list [$box yMin] [$box yMax] $name [$box xMin] [$box xMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpm_partition"} continue
    foreach shape [[$inst findITerm $name] getGeometries] {
      lassign $shape layer rect
      if {$layer eq $m6} {
        lappend m6_shapes [list [$rect yMin] [$rect yMax] $name [$rect xMin] [$rect xMax]]
      }
    }
  }
}
set m6_shapes [lsort -integer -index 0 $m6_shapes]

# ============================================================================
# M8 straps over the M6 shapes
# ============================================================================
# Shapes closer than the wide-wire spacing, such as a partition's VDD and
# VSS pins 0.096 um apart, form a group whose M8 straps share the gaps
# between them. Every strap must cover its M6 shape.
set group_gap [expr {round(0.5 * $dbu)}]
set groups {}
foreach shape $m6_shapes {
  if {[llength $groups] && [lindex $shape 0] - [lindex $groups end end 1] < $group_gap} {
    lset groups end [concat [lindex $groups end] [list $shape]]
  } else {
    lappend groups [list $shape]
  }
}

set covers {}
foreach group $groups {
  set count [llength $group]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $group $index] y1 y2 name x1 x2
    if {$index > 0} {
      set below [lindex $group [expr {$index - 1}] 1]
      set low [expr {($below + $y1) / 2 + $m8_spacing / 2}]
    }
    if {$index < $count - 1} {
      set above [lindex $group [expr {$index + 1}] 0]
      set high [expr {($y2 + $above) / 2 - $m8_spacing / 2}]
    }
    if {$count == 1} {
      set low [expr {($y1 + $y2 - $m8_width) / 2}]
      set high [expr {$low + $m8_width}]
    } elseif {$index == 0} {
      set low [expr {$high - $m8_width}]
    } elseif {$index == $count - 1} {
      set high [expr {$low + $m8_width}]
    }
    if {$low > $y1 || $high < $y2} {
      error "pdn: no room for an M8 strap over the $name M6 shape at [expr {$y1 / double($dbu)}] um"
    }
    lappend covers [list $low $high $name $y1 $y2 $x1 $x2]
  }
}

# ============================================================================
# M8 fill between them
# ============================================================================
# Each gap between the straps above takes as many straps as fit at the
# spacing, evenly spread, with the rails alternating.
set fills {}
set previous_high [$die yMin]
set previous_name VSS
foreach cover [concat $covers [list [list [$die yMax] [$die yMax] VSS]]] {
  lassign $cover low high name
  set gap [expr {$low - $previous_high}]
  set count [expr {($gap - $m8_spacing) / ($m8_width + $m8_spacing)}]
  if {$count > 0} {
    set space [expr {($gap - $count * $m8_width) / ($count + 1)}]
    set rail $previous_name
    for {set index 0} {$index < $count} {incr index} {
      set rail [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
      set y [expr {$previous_high + $space + $index * ($m8_width + $space)}]
      lappend fills [list $y [expr {$y + $m8_width}] $rail]
    }
  }
  set previous_high $high
  set previous_name $name
}

set swires [dict create]
foreach name {VDD VSS} {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
foreach strap [concat $covers $fills] {
  lassign $strap low high name
  odb::dbSBox_create [dict get $swires $name] $m8 $m9_left $low $m9_right $high STRIPE
}
puts "pdn: [llength $covers] M8 straps over M6 shapes and [llength $fills] between them"

# ============================================================================
# Stacked vias from M6 to M8
# ============================================================================
# Stacks stand on every eighth M7 track, two tracks from the reserved ones,
# so that no landing pad touches a reserved track and M7 carries no strap.
# Each is a column of V6 and V7 cuts across the M6 shape at the deck's cut
# pitch, whose pad fills the shape's height.
# A stack stands only where its V7 pad lies within the M8 strap, which ends
# with the M9 pattern. The first M7 track of the stacks lies at 1.168 um
# and the straps begin at 1.167 um, so the pad of a stack there reached
# 26 nm past the strap's end and left a sliver of M8 below the kit's
# minimum length (24 markers of M8.L.1 in sign-off's DRC of run 039).
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set stack_tracks {}
for {set index 2} {$index < [llength $m7_tracks]} {incr index 8} {
  lappend stack_tracks [lindex $m7_tracks $index]
}

set stacks [dict create VDD 0 VSS 0]
set stack_rows {}
foreach cover $covers {
  lassign $cover low high name y1 y2 x1 x2
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $stack_cut) / $stack_pitch + 1}]
  lappend stack_rows $rows
  set v6 [via_array stack_v6_$rows M7_M6 {M6 V6 M7} $stack_cut $rows 1 $stack_pitch \
    [list $enclosure 0] [list 0 $enclosure]]
  set v7 [via_array stack_v7_$rows M8_M7 {M7 V7 M8} $stack_cut $rows 1 $stack_pitch \
    [list 0 $enclosure] [list $enclosure 0]]
  set y [expr {($y1 + $y2) / 2}]
  set pad_half [expr {$stack_cut / 2 + $enclosure}]
  foreach x $stack_tracks {
    if {$x < $x1 + $edge_margin || $x > $x2 - $edge_margin} continue
    if {$x - $pad_half < $m9_left || $x + $pad_half > $m9_right} continue
    odb::dbSBox_create [dict get $swires $name] $v6 $x $y STRIPE
    odb::dbSBox_create [dict get $swires $name] $v7 $x $y STRIPE
    dict incr stacks $name
  }
}
foreach name {VDD VSS} {
  puts "pdn: $name [dict get $stacks $name] stacked vias from M6,\
    [lsort -unique $stack_rows] cuts a layer"
}

# ============================================================================
# M9 straps, V8 arrays and supply pins
# ============================================================================
# M9 straps alternate between the rails and are the block's supply pins.
# Each crossing with an M8 strap of the same net gets two rows of V8 cuts
# across the M9 strap, at the cut pitch that keeps the GDS's cuts apart.
set v8_columns [expr {($m9_width - $v8_cut) / $v8_pitch + 1}]
set v8 [via_array v8_${v8_rows}x$v8_columns M9_M8 {M8 V8 M9} $v8_cut $v8_rows $v8_columns \
  $v8_pitch {0 0} {0 0}]

foreach name {VDD VSS} shift {0 1} {
  set net [$block findNet $name]
  set swire [dict get $swires $name]
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $net setSpecial
  set count 0
  set arrays 0
  set first [expr {$m9_left + $shift * $m9_pitch / 2}]
  for {set x $first} {$x + $m9_width <= $m9_right} {incr x $m9_pitch} {
    odb::dbSBox_create $swire $m9 $x [$die yMin] [expr {$x + $m9_width}] [$die yMax] STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 $x [$die yMin] [expr {$x + $m9_width}] [$die yMax]
    $pin setPlacementStatus FIRM
    incr count

    foreach strap [concat $covers $fills] {
      lassign $strap low high rail
      if {$rail ne $name} continue
      odb::dbSBox_create $swire $v8 [expr {$x + $m9_width / 2}] [expr {($low + $high) / 2}] STRIPE
      incr arrays
    }
  }
  puts "pdn: $name $count M9 straps with $arrays V8 arrays of $v8_rows x $v8_columns cuts"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/3_pdn.odb
