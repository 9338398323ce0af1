# ============================================================================
# idle_ratio.tcl  Standard-cell power of the workload and idle windows
# ============================================================================
# Run by sta with LEVEL, LIBERTY, SDC, NETLISTS, WORKLOAD_SETS, IDLE_SETS,
# PARTITION_SPEF and, for the top, TRACKER_SPEF. A set is a list of pin
# activity files from idle_ratio.py that are read together for one power
# report, and the power of all sets of a run is added up.
set failures {}
set notes {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc verdict {} {
  global failures notes
  foreach note $notes { puts "note $note" }
  if {[llength $failures]} {
    puts "IDLE RATIO FAIL ([llength $failures])"
    exit 1
  }
  puts "IDLE RATIO PASS"
  exit 0
}

foreach name {LEVEL LIBERTY SDC NETLISTS WORKLOAD_SETS IDLE_SETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} { verdict }
foreach path [concat $::env(LIBERTY) $::env(SDC) $::env(NETLISTS) {*}$::env(WORKLOAD_SETS) {*}$::env(IDLE_SETS)] {
  if {![file exists $path]} { fail "missing file $path" }
}
if {[llength $failures]} { verdict }

# ============================================================================
# Design at the slow corner
# ============================================================================
suppress_msg 1212
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# Each partition copy of the top takes the partition's SPEF under its path.
proc spef {name} {
  if {[info exists ::env($name)] && $::env($name) ne "" && [file exists $::env($name)]} {
    return $::env($name)
  }
  return ""
}
if {[spef PARTITION_SPEF] eq "" || ($::env(LEVEL) eq "xpm_tracker" && [spef TRACKER_SPEF] eq "")} {
  fail "no extracted parasitics: wire capacitance is not counted"
} elseif {$::env(LEVEL) eq "xpm_tracker"} {
  read_spef [spef TRACKER_SPEF]
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_partition_$index [spef PARTITION_SPEF]
  }
  set_propagated_clock [all_clocks]
} else {
  read_spef [spef PARTITION_SPEF]
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Power
# ============================================================================
# report_power's rows give internal, switching, leakage and total power in
# watts. Standard cells are the total less the macro and pad rows.
proc group_power {report group} {
  foreach line [split $report \n] {
    if {[regexp "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> internal switching leakage total]} {
      return $total
    }
  }
  fail "report_power has no $group row"
  return 0.0
}

proc cell_power {files} {
  foreach file $files {
    read_saif -scope window $file
  }
  with_output_to_variable report { report_power -digits 6 }
  set total [group_power $report Total]
  set macro [group_power $report Macro]
  set pad   [group_power $report Pad]
  return [expr {$total - $macro - $pad}]
}

set power {}
foreach run {workload idle} variable {WORKLOAD_SETS IDLE_SETS} {
  set sum 0.0
  foreach files $::env($variable) {
    set watts [cell_power $files]
    puts [format "power: %-8s %-48s %.4f mW" $run [file tail [lindex $files 0]] [expr {1e3 * $watts}]]
    set sum [expr {$sum + $watts}]
  }
  dict set power $run $sum
  puts [format "FIGURE %s_cell_power_mw %.3f" $run [expr {1e3 * $sum}]]
}

set workload [dict get $power workload]
set idle     [dict get $power idle]
if {$workload <= 0} {
  fail "no workload power"
  verdict
}
set ratio [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_ratio_pct %.2f" $ratio]
if {$ratio > 15.0} {
  fail [format "idle power is %.2f%% of the workload's, over 15%%" $ratio]
}
verdict
