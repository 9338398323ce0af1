# ============================================================================
# report_stage.tcl  Slack, clock and area figures of a back-end stage
# ============================================================================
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

proc report_stage {stage} {
  set block [ord::get_db_block]
  set reports $::env(LEVEL_DIR)/reports
  set lines {}

  # Slack by corner
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-28s %10.1f" "wns_${name}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend lines [format "%-28s %10.1f" "tns_${name}_ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    lappend lines [format "%-28s %10.1f" "hold_${name}_ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }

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
    lappend lines [format "%-28s %10.1f" "latency_${scene}_min_ps" [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]]
    lappend lines [format "%-28s %10.1f" "latency_${scene}_max_ps" [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    lappend lines [format "%-28s %10.1f" "latency_${scene}_ungated_ps" [sta::time_sta_ui $mean_free]]
    lappend lines [format "%-28s %10.1f" "latency_${scene}_gated_ps" [sta::time_sta_ui $mean_gated]]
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
    lappend lines [format "%-28s %10.1f" "clock_pin_slew_${name}_ps" $worst]
  }
  lappend lines [format "%-28s %10d" "clock_pins" [llength $clock_pins]]
  lappend lines [format "%-28s %10d" "ungated_clock_pins" [llength $ungated]]

  # Cells and area
  set dbu [$block getDbUnitsPerMicron]
  set instances 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr instances
    if {[string match clkbuf* [$inst getName]]} { incr buffers }
    if {[$master isBlock] || [$master isEndCap]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines [format "%-28s %10d" "instances" $instances]
  lappend lines [format "%-28s %10d" "clock_buffers" $buffers]
  lappend lines [format "%-28s %10.1f" "cell_area_um2" $cell_area]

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
