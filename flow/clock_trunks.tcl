# ============================================================================
# clock_trunks.tcl  Clock nets split into trunks and leaves
# ============================================================================
# The router keeps a clock net on the clock layers only when the net drives
# no register clock pin. The tree builder leaves nets that drive both the
# next buffer level and some registers, and those route as leaves on the
# low layers although they carry the trunk. split_clock_trunks moves the
# register pins of each such net behind a leaf buffer of their own at their
# centre, so that the net above drives buffers alone and routes as a trunk.
# A clock gate's CLK pin counts as a register pin here, since the router
# treats it as one; the gate keeps its net when that net drives nothing
# else. Nets that drive registers and dummy loads only are leaves.

# A buffer or inverter whose output drives a net. The tree builder's dummy
# loads, inverters with their output open, are no stage of the tree.
proc clock_trunk_is_buffer {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { return 0 }
  set output [$inst getFirstOutput]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

# Returns the number of nets split. buffer_cell is the leaf buffer; prefix
# names the new buffers and nets.
proc split_clock_trunks {buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set moved 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[$iterm isClocked]} {
        lappend sinks $iterm
      } elseif {[$iterm isInputSignal] && [clock_trunk_is_buffer $iterm]} {
        incr buffers
      }
    }
    if {$buffers == 0 || [llength $sinks] == 0} continue
    lappend candidates [list $net $sinks]
  }
  foreach candidate $candidates {
    lassign $candidate net sinks
    set x_sum 0.0
    set y_sum 0.0
    set load_pins {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend load_pins [get_pins [$iterm getName]]
    }
    set count [llength $sinks]
    set name ${prefix}_[incr split]
    set inst [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $load_pins \
      -location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]] \
      -buffer_name $name -net_name clknet_$name]
    set db_inst [sta::sta_to_db_inst $inst]
    [[$db_inst getFirstOutput] getNet] setSigType CLOCK
    incr moved $count
    puts "clock_trunks: [$net getName] keeps its buffers, $count register pins move to $name"
  }
  puts "clock_trunks: $split nets split, $moved register pins moved"
  return $split
}
