# ============================================================================
# view_inputs.tcl  Liberty view of a level with its inputs' slew stated
# ============================================================================
# write_timing_model gives each input one scalar setup and hold constraint,
# computed at the slew the SDC sets on the port. Setup is taken with the
# input edge at view_input_slew and hold with an ideal edge, so both are safe
# for any slew up to that limit, which each data and control input states
# as its max_transition. Without it the top delivered 510 ps at a partition
# pin whose view met setup while flat timing missed by 50.9 ps (run 037).
set view_input_slew 150.0

# Names of the ports that are clock sources
proc view_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc view_read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Writes the view of cell_name to path, with the SDC read in the session.
proc view_write_model {library_name cell_name path} {
  set clocks [view_clock_ports]
  set inputs [all_inputs -no_clocks]
  set ideal $path.ideal_edge
  set_input_transition 0 $inputs
  write_timing_model -library_name $library_name -cell_name $cell_name $ideal
  set_input_transition $::view_input_slew $inputs
  write_timing_model -library_name $library_name -cell_name $cell_name $path

  set slow [view_read_lines $path]
  set sharp [view_read_lines $ideal]
  if {[llength $slow] != [llength $sharp]} {
    error "view_write_model: the two models of $cell_name differ in length"
  }
  set out {}
  set pin ""
  set type ""
  set limited 0
  set holds 0
  foreach line $slow other $sharp {
    # Apart from the figures, both models are the same text.
    if {[regsub -all {[-0-9.]+} $line #] ne [regsub -all {[-0-9.]+} $other #]} {
      error "view_write_model: the models of $cell_name differ at: $line"
    }
    if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      if {$type eq "combinational"} {
        error "view_write_model: $cell_name has a combinational arc, which one input slew cannot model"
      }
    }
    if {[regexp {^\s*values\(} $line] && [string match hold_* $type]} {
      lappend out $other
      incr holds
    } else {
      lappend out $line
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*bus\("([^"]+)"\)\s*\{} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ne ""} {
      if {[lsearch -exact $clocks $pin] < 0} {
        lappend out [format "%smax_transition : %.4f;" $indent $::view_input_slew]
        incr limited
      }
      set pin ""
    }
  }
  if {$limited == 0 || $holds == 0} {
    error "view_write_model: $path has $limited input pins and $holds hold figures"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  file delete $ideal
  puts "view_inputs: $limited input pins of $path limited to $::view_input_slew ps, setup at that slew, $holds hold figures at an ideal edge"
}
