# ============================================================================
# view_outputs.tcl  Clock-to-output arcs of the hold corner's view from the
#                   netlist's early paths
# ============================================================================
# write_timing_model states one clock-to-output arc an output, taken from the
# late path with the SDC's output load (5 fF) counted into every entry of the
# table, on top of the load that the table is indexed by. At the fast corner
# that put the partition's gradient_data[35] at 212.8 ps with 3.1 fF on the
# pin, where the netlist's early path with the same load reads 191.1 ps, so
# the top, timed with the view, read hold 21 ps better than flat timing did
# (run 040). The fast corner is the hold corner, so its view's arcs are
# replaced here by the early (min) path from the clock pin to each output,
# underated (the top derates the view's arcs as it does any cell's), with
# the load of each table entry on the port.
#
# Each entry's load is the table's index less the pin capacitance that the
# view states, since the top counts that capacitance into the load as well.
# Where the index lies below that capacitance, the entry is extrapolated
# along the line through the entries at no load and the next index. The
# parasitics are read again after each change of load: OpenSTA keeps its
# reduction of an extracted net when a port's load changes, so without that
# the loads below the SDC's 5 fF gave the same delays as 5 fF.
#
# The caller has read the libraries, the database and the SDC of one
# corner, and names the clocks that the outputs' arcs may come from.

proc view_outputs_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# {pin {capacitance c clock name rise {index values_line} fall {index
# values_line}}} for each output pin with an arc from one of clocks.
proc view_outputs_arcs {lines clocks} {
  set arcs {}
  set pin ""
  set output 0
  set related ""
  set type ""
  set table ""
  set index {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set output 0
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*direction\s*:\s*(\S+)\s*;} $line -> direction]} {
      set output [expr {$direction eq "output"}]
    } elseif {$output && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> cap]} {
      dict set arcs $pin capacitance $cap
    } elseif {$output && [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
    } elseif {$output && [regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      if {$related ni $clocks || $type ne "rising_edge"} {
        error "view_outputs: output $pin has a $type arc from $related, where only rising_edge from [join $clocks { or }] is modelled"
      }
      if {[dict exists $arcs $pin clock] && [dict get $arcs $pin clock] ne $related} {
        error "view_outputs: output $pin has arcs from two clocks"
      }
      dict set arcs $pin clock $related
    } elseif {$output && [regexp {^\s*cell_(rise|fall)\(\S+\)\s*\{} $line -> table]} {
    } elseif {$output && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set index {}
      foreach value [split $text ","] { lappend index [string trim $value] }
    } elseif {$output && $table ne "" && [regexp {^\s*values\(} $line]} {
      if {[llength $index] == 0} {
        error "view_outputs: no index before the cell_$table values of $pin"
      }
      dict set arcs $pin $table [list $index $number]
      set table ""
      set index {}
    }
    incr number
  }
  dict for {pin arc} $arcs {
    if {![dict exists $arc rise] || ![dict exists $arc fall]} {
      dict unset arcs $pin
    } elseif {![dict exists $arc capacitance] || ![dict exists $arc clock]} {
      error "view_outputs: output $pin states no capacitance"
    }
  }
  return $arcs
}

# Early arrival in ps at each clocked output for a rise and a fall, with
# the loads in loads ({pin fF}) on the ports.
proc view_outputs_arrivals {arcs loads spef} {
  foreach {pin load} $loads {
    set_load $load [get_ports $pin]
  }
  read_spef $spef
  set found {}
  dict for {pin arc} $arcs {
    set clock [dict get $arc clock]
    # The clock's rising edge, in seconds as the arrivals are
    set edge [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
    foreach rf {rise fall} {
      set ends [find_timing_paths -path_delay min -${rf}_to [get_ports $pin]]
      if {[llength $ends] != 1} {
        error "view_outputs: [llength $ends] early paths to the $rf of $pin"
      }
      set end [lindex $ends 0]
      set start [get_property $end startpoint_clock]
      if {$start eq "" || [get_name $start] ne $clock} {
        error "view_outputs: the early path to the $rf of $pin starts from no $clock register"
      }
      dict set found $pin $rf [expr {[$end data_arrival_time] * 1e12 - $edge}]
    }
  }
  return $found
}

proc view_early_outputs {path spef clocks} {
  set lines [view_outputs_lines $path]
  set arcs [view_outputs_arcs $lines $clocks]
  if {[dict size $arcs] == 0} {
    error "view_outputs: $path has no clocked output"
  }
  # The timing model is underated: the top applies its own derates to it.
  foreach side {-early -late} {
    foreach type {-cell_delay -net_delay} {
      set_timing_derate $side $type 1.0
    }
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells -quiet */fakeregfile_64x64]
  }

  # Every table of a pin has one index; sweep its entries.
  set positions 0
  dict for {pin arc} $arcs {
    set index [lindex [dict get $arc rise] 0]
    if {$index ne [lindex [dict get $arc fall] 0]} {
      error "view_outputs: the rise and fall tables of $pin differ in index"
    }
    set positions [expr {max($positions, [llength $index])}]
  }
  set sweeps {}
  # Entry -1 is the port with no load, from which indices below the
  # pin's capacitance are extrapolated.
  for {set k -1} {$k < $positions} {incr k} {
    set loads {}
    dict for {pin arc} $arcs {
      set cap [dict get $arc capacitance]
      set index [lindex [dict get $arc rise] 0]
      set load [expr {$k < 0 ? 0.0 : [lindex $index $k] - $cap}]
      lappend loads $pin [expr {max($load, 0.0)}]
    }
    dict set sweeps $k [view_outputs_arrivals $arcs $loads $spef]
  }

  set out $lines
  set replaced 0
  set extrapolated 0
  dict for {pin arc} $arcs {
    set cap [dict get $arc capacitance]
    foreach rf {rise fall} {
      lassign [dict get $arc $rf] index number
      set empty [dict get $sweeps -1 $pin $rf]
      set values {}
      # First entry whose load is above the pin capacitance
      set above -1
      for {set k 0} {$k < [llength $index]} {incr k} {
        if {[lindex $index $k] - $cap > 0.0} { set above $k; break }
      }
      if {$above < 0} {
        error "view_outputs: every index of $pin lies below its capacitance $cap"
      }
      set slope [expr {([dict get $sweeps $above $pin $rf] - $empty) / ([lindex $index $above] - $cap)}]
      for {set k 0} {$k < [llength $index]} {incr k} {
        set load [expr {[lindex $index $k] - $cap}]
        if {$load > 0.0} {
          set value [dict get $sweeps $k $pin $rf]
        } else {
          set value [expr {$empty + $load * $slope}]
          incr extrapolated
        }
        lappend values [format "%.5f" $value]
      }
      set line [lindex $out $number]
      if {![regexp {^(\s*values\(")[^"]*("\);?\s*)$} $line -> head tail]} {
        error "view_outputs: cannot read the values line of $pin: $line"
      }
      lset out $number "$head[join $values ,]$tail"
      incr replaced
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "view_outputs: $replaced clock-to-output tables of [dict size $arcs] outputs in $path from early paths, $extrapolated entries below the pin capacitance extrapolated"
}
