# ============================================================================
# view_inputs.tcl  Liberty view of a level with its inputs' slew stated
# ============================================================================
# write_timing_model gives every input a scalar setup and hold constraint,
# computed at the slew that the SDC sets on the port. Written from an SDC
# without a driver, the constraints were those of an ideal input edge, and
# the view stated no slew limit, so a parent that delivered 510 ps at a pin
# (run 037, u_partition_0/sym_in_valid) met the view's setup while the
# flattened hierarchy missed it by 50.9 ps at SS.
#
# view_write_model therefore writes the model twice in the caller's session:
# once with every data and control input at view_input_slew, whose setup
# constraints stand (a slower edge needs more setup time), and once with an
# ideal edge, whose hold constraints stand (a sharper edge needs more hold
# time; at SS sym_in_valid's hold reads 139.0 ps with the ideal edge and
# 101.3 ps at 150 ps). Each such input pin then states view_input_slew as its
# max_transition, so that the parent's repair and electrical check keep every
# pin within the range over which both constraints hold. Clock inputs keep
# their ideal edge: the parent's clock tree and its clock-slew check govern
# them. The view holds no combinational arc; the merge fails if one appears.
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
