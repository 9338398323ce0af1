# ============================================================================
# report_stage.tcl  Slack, clock and area figures of a back-end stage
# ============================================================================
# The clock figures follow the level: a partition reports the latency of its
# ungated and gated branches, a top the balance of its band against the
# partitions' registers (a partition's registers see the arrival at its pin
# plus the insertion that its view states).

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# Clock pins on the ungated branch, found from the clock port through the
# tree's buffers and inverters without passing the root gate.
proc ungated_clock_pins {block} {
  set found {}
  set nets [list [[$block findBTerm dsp_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {![string match ICG* $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# {scene {pin seconds}}: the late rising arrival of dsp_clk at each clock pin
proc clock_pin_latencies {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ dsp_clk \^ \(clock prop\)} [$path tag] -> scene]} continue
      dict set found $scene [get_full_name $pin] [$path arrival]
    }
    $paths finish
  }
  return $found
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# {partition {pins} free {pins} gated {pins}}: the register clock pins that
# dsp_clk reaches from its port through buffers, inverters and the band's
# root gate, as timing pins
proc dsp_clock_sinks {block} {
  set branches {}
  set pending [list [list [[$block findBTerm dsp_clk] getNet] free]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set branches $iterm partition
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $branch] }
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] gated]
        }
      } else {
        dict set branches $iterm $branch
      }
    }
  }
  set found {partition {} free {} gated {}}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $branches $iterm]} { dict lappend found [dict get $branches $iterm] $pin }
  }
  return $found
}

# {corner ps}: the mean over the pins of the clock's rising arrival, each
# midway between early and late
proc mean_arrival {clock pins} {
  set sums {}
  dict for {corner arrivals} [pin_arrivals $clock $pins] {
    set values [dict values $arrivals]
    dict set sums $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $sums
}

# {corner {pin ps}}
proc pin_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} continue
    dict for {corner time} [dict get $times $clock] {
      dict set found $corner [get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
  return $found
}

proc partition_clock_lines {block} {
  set lines {}
  # Clock pins
  set clock_pins [all_registers -clock_pins]
  set ungated [ungated_clock_pins $block]
  set latencies [clock_pin_latencies $clock_pins]
  dict for {scene pins} $latencies {
    set values [dict values $pins]
    set free {}
    set gated {}
    dict for {pin time} $pins {
      if {$pin in $ungated} { lappend free $time } else { lappend gated $time }
    }
    set mean_free [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0}]
    set mean_gated [expr {[llength $gated] ? [tcl::mathop::+ {*}$gated] / [llength $gated] : 0}]
    lappend lines [format "%-32s %10.1f" "latency_${scene}_min_ps" [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]]
    lappend lines [format "%-32s %10.1f" "latency_${scene}_max_ps" [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    lappend lines [format "%-32s %10.1f" "latency_${scene}_ungated_ps" [sta::time_sta_ui $mean_free]]
    lappend lines [format "%-32s %10.1f" "latency_${scene}_gated_ps" [sta::time_sta_ui $mean_gated]]
  }
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set worst 0.0
    foreach pin $clock_pins {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
      }
    }
    lappend lines [format "%-32s %10.1f" "clock_pin_slew_${name}_ps" $worst]
  }
  lappend lines [format "%-32s %10d" "clock_pins" [llength $clock_pins]]
  lappend lines [format "%-32s %10d" "ungated_clock_pins" [llength $ungated]]

  return $lines
}

proc top_clock_lines {block} {
  set lines {}
  # Clock balance
  # A partition's registers see the arrival at its pin plus the insertion
  # that its view states.
  set sinks [dsp_clock_sinks $block]
  set free [mean_arrival dsp_clk [dict get $sinks free]]
  set gated [mean_arrival dsp_clk [dict get $sinks gated]]
  set band [mean_arrival dsp_clk [concat [dict get $sinks free] [dict get $sinks gated]]]
  set hclk [mean_arrival hclk [all_registers -clock hclk -clock_pins]]
  set partitions [pin_arrivals dsp_clk [dict get $sinks partition]]
  dict for {corner pins} $partitions {
    set values [dict values $pins]
    set pin_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set insertion [partition_insertion $corner]
    set registers [expr {$pin_mean + $insertion}]
    lappend lines [format "%-32s %10.1f" "band_free_${corner}_ps" [dict get $free $corner]]
    lappend lines [format "%-32s %10.1f" "band_gated_${corner}_ps" [dict get $gated $corner]]
    lappend lines [format "%-32s %10.1f" "band_registers_${corner}_ps" [dict get $band $corner]]
    lappend lines [format "%-32s %10.1f" "partition_pin_min_${corner}_ps" [tcl::mathfunc::min {*}$values]]
    lappend lines [format "%-32s %10.1f" "partition_pin_max_${corner}_ps" [tcl::mathfunc::max {*}$values]]
    lappend lines [format "%-32s %10.1f" "partition_insertion_${corner}_ps" $insertion]
    lappend lines [format "%-32s %10.1f" "partition_registers_${corner}_ps" $registers]
    lappend lines [format "%-32s %10.1f" "partition_minus_band_${corner}_ps" [expr {$registers - [dict get $band $corner]}]]
    dict for {pin time} $pins {
      regexp {(\d+)/} $pin -> index
      lappend lines [format "%-32s %10.1f" "partition_${index}_pin_${corner}_ps" $time]
    }
    if {[dict exists $hclk $corner]} {
      lappend lines [format "%-32s %10.1f" "hclk_registers_${corner}_ps" [dict get $hclk $corner]]
    }
  }
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
      }
    }
    lappend lines [format "%-32s %10.1f" "clock_pin_slew_${name}_ps" $worst]
  }
  lappend lines [format "%-32s %10d" "partition_clock_pins" [llength [dict get $sinks partition]]]
  lappend lines [format "%-32s %10d" "band_free_clock_pins" [llength [dict get $sinks free]]]
  lappend lines [format "%-32s %10d" "band_gated_clock_pins" [llength [dict get $sinks gated]]]

  return $lines
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set reports $::env(LEVEL_DIR)/reports
  set lines {}
  sta::worst_slack_cmd max

  # Slack by corner
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-32s %10.1f" "wns_${name}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend lines [format "%-32s %10.1f" "tns_${name}_ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    lappend lines [format "%-32s %10.1f" "hold_${name}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }

  # Clock. The top's own clock cells are named clk_dsp_* and clk_hclk_*
  # besides the tree builder's clkbuf_*; its dummy loads (clkload*) were
  # always counted with them, and the partition's never.
  if {[[ord::get_db] findMaster xpm_partition] ne "NULL"} {
    set lines [concat $lines [top_clock_lines $block]]
    set clock_cells clk*
  } else {
    set lines [concat $lines [partition_clock_lines $block]]
    set clock_cells clkbuf*
  }

  # Cells and area
  set dbu [$block getDbUnitsPerMicron]
  set instances 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr instances
    if {[string match $clock_cells [$inst getName]]} { incr buffers }
    if {[$master isBlock] || [$master isEndCap]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines [format "%-32s %10d" "instances" $instances]
  lappend lines [format "%-32s %10d" "clock_buffers" $buffers]
  lappend lines [format "%-32s %10.1f" "cell_area_um2" $cell_area]

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.rpt
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  report_clock_latency -digits 1 > $reports/${stage}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
