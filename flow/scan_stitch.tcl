# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================
# The floorplan stage swapped every flop to SDFH with SI on its own D. This
# script links the flops of each clock domain into the level's chains:
#
#   xpm_partition  scan_in[0..3]   -> scan_out[0..3]    four chains, dsp_clk
#   xpm_tracker    scan_in[32..34] -> scan_out[32..34]  three chains, dsp_clk
#                  scan_in[35]     -> scan_out[35]      one chain, hclk
#
# The top's scan_in[31:0] and scan_out[31:0] belong to the partitions, whose
# chains are stitched inside them. No chain crosses a clock domain or a
# partition boundary.
#
# SDFH has only QN, so each flop's SI takes the QN of the flop before it:
# the flop k places down a chain (counting from 1) holds the bit shifted in
# from scan_in inverted k-1 times, and scan_out, the last flop's QN, gives
# the bit inverted as many times as the chain is long.
#
# Order: the flops of a domain are split by x into as many strips as it has
# chains, with equal counts, and each strip is walked in rows of
# scan_row_um, left to right and right to left by turns. A synchronizer's
# two stages stay next to each other, first stage then second, so that the
# first stage's QN feeds only its second stage, and no chain begins or
# ends on a synchronizer.

set scan_row_um 4.32

proc scan_fail {message} {
  error "scan_stitch: $message"
}

# The clock port behind a flop's CLK pin, through clock gates.
proc scan_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Orders units ({x y flops}) in strips and snaking rows; returns the
# ordered list split into count chains of nearly equal flop numbers.
proc scan_order {units count row_dbu} {
  set by_x [lsort -integer -index 0 $units]
  set total 0
  foreach unit $by_x { incr total [llength [lindex $unit 2]] }
  set strips {}
  set strip {}
  set taken 0
  set index 1
  foreach unit $by_x {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= $index * $total / double($count)} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip
  if {[llength $strips] != $count} {
    scan_fail "[llength $strips] strips for $count chains"
  }

  set chains {}
  foreach strip $strips {
    set rows [dict create]
    foreach unit $strip {
      dict lappend rows [expr {[lindex $unit 1] / $row_dbu}] $unit
    }
    set ordered {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set in_row [lsort -integer -index 0 [dict get $rows $row]]
      if {$flip} { set in_row [lreverse $in_row] }
      set flip [expr {!$flip}]
      lappend ordered {*}$in_row
    }
    lappend chains $ordered
  }
  return $chains
}

# A chain starts and ends on a single flop: a synchronizer pair at either
# end trades places with the nearest single.
proc scan_ends {chain} {
  set count [llength $chain]
  set forward {}
  for {set i 0} {$i < $count} {incr i} { lappend forward $i }
  foreach positions [list $forward [lreverse $forward]] {
    set edge [lindex $positions 0]
    if {[llength [lindex $chain $edge 2]] == 1} continue
    set swapped 0
    foreach position $positions {
      if {[llength [lindex $chain $position 2]] == 1} {
        set unit [lindex $chain $edge]
        lset chain $edge [lindex $chain $position]
        lset chain $position $unit
        set swapped 1
        break
      }
    }
    if {!$swapped} { scan_fail "a chain holds only synchronizers" }
  }
  return $chain
}

# ============================================================================
# Flops and domains
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
switch -- [$block getName] {
  xpm_partition { set plan {dsp_clk {0 1 2 3}} }
  xpm_tracker   { set plan {dsp_clk {32 33 34} hclk {35}} }
  default       { scan_fail "no chain plan for [$block getName]" }
}

set flops [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [scan_domain [$inst findITerm CLK]]
  if {![dict exists $plan $domain]} {
    scan_fail "[$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops $domain $inst
  dict set by_name [$inst getName] $inst
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    scan_fail "[$inst getName] ($master) is a flop without scan"
  }
}

# Synchronizer pairs: a first stage and the data_out of the same bit.
set second_of [dict create]
dict for {name inst} $by_name {
  if {[string first ".first_stage" $name] < 0} continue
  set second [string map {.first_stage .data_out} $name]
  if {![dict exists $by_name $second]} {
    scan_fail "no second stage $second for $name"
  }
  dict set second_of $name $second
}

# ============================================================================
# Stitch
# ============================================================================
proc scan_connect_si {flop net} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}

set row_dbu [expr {int($scan_row_um * $dbu)}]
set report {}
dict for {domain ports} $plan {
  set seconds [dict values $second_of]
  set units {}
  foreach inst [dict get $flops $domain] {
    set name [$inst getName]
    if {[lsearch -exact $seconds $name] >= 0} continue
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $by_name [dict get $second_of $name]]
    }
    lappend units [list {*}[scan_location $inst] $members]
  }
  set chains [scan_order $units [llength $ports] $row_dbu]
  foreach port $ports chain $chains {
    set chain [scan_ends $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      scan_fail "no scan_in\[$port\] or scan_out\[$port\]"
    }
    set previous [$scan_in getNet]
    set length 0
    set wire 0
    set last_xy ""
    foreach unit $chain {
      foreach flop [lindex $unit 2] {
        scan_connect_si $flop $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
          [$flop findITerm QN] connect $previous
        }
        set xy [scan_location $flop]
        if {$last_xy ne ""} {
          incr wire [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        }
        set last_xy $xy
        incr length
      }
    }

    # The port's output buffer takes the last QN in place of the tie cell.
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      scan_fail "scan_out\[$port\] is not driven by a port buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
      }
      if {$loads == 0} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set inverts [expr {$length % 2 ? "inverts" : "does not invert"}]
    lappend report [format "scan_stitch: chain %2d on %-7s %4d flops, %7.1f um between flops, %s" \
      $port $domain $length [expr {$wire / double($dbu)}] $inverts]
  }
}

set paired [dict size $second_of]
foreach line $report { puts $line }
puts "scan_stitch: $paired synchronizer pairs kept together"
