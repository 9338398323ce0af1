# ============================================================================
# flat_timing.tcl  Flat timing of the top with every partition
# ============================================================================
# One corner and one mode a session, as sign-off times them. The environment
# gives CORNER, MODE, LIBERTY, SDC, TRACKER_NETLIST, PARTITION_NETLIST, the
# level's SPEF for the corner (TRACKER_SPEF, PARTITION_SPEF) and REPORTS.
set failures {}
set notes {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc verdict {} {
  global failures notes corner mode
  foreach note $notes { puts "note $note" }
  if {[llength $failures]} {
    puts "FLAT TIMING $mode $corner FAIL ([llength $failures])"
    exit 1
  }
  puts "FLAT TIMING $mode $corner PASS"
  exit 0
}

set corner ""
set mode ""
foreach name {CORNER MODE LIBERTY SDC TRACKER_NETLIST PARTITION_NETLIST REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} { verdict }
set corner $::env(CORNER)
set mode   $::env(MODE)
foreach path [concat $::env(LIBERTY) $::env(SDC) $::env(TRACKER_NETLIST) $::env(PARTITION_NETLIST)] {
  if {![file exists $path]} { fail "missing file $path" }
}
set spef_files {}
foreach name {TRACKER_SPEF PARTITION_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![file exists $::env($name)]} {
      fail "missing file $::env($name)"
    }
    lappend spef_files $::env($name)
  }
}
if {[llength $failures]} { verdict }
file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/$mode.$corner

# ============================================================================
# Design
# ============================================================================
suppress_msg 1212
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TRACKER_NETLIST)
link_design xpm_tracker

set partitions 0
for {set index 0} {$index < 8} {incr index} {
  set cells [get_cells -quiet u_partition_$index/*]
  if {[llength $cells] == 0} {
    fail "u_partition_$index has no cells: the partition netlist did not link"
  } else {
    incr partitions
  }
}
if {[llength $failures]} { verdict }
puts "flat_timing: [llength [get_cells -hierarchical *]] cells, $partitions partitions"

# ============================================================================
# Parasitics
# ============================================================================
# Each partition copy takes the partition's SPEF under its instance path.
if {[llength $spef_files] == 2} {
  read_spef $::env(TRACKER_SPEF)
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_partition_$index $::env(PARTITION_SPEF)
  }
  set parasitics extracted
} else {
  fail "no extracted parasitics for both levels: wire delays are not counted"
  set parasitics none
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC counts its port budgets from the mean clock arrival, which it
# reads while it runs, so its clocks are propagated as they are created.
# Propagated after the SDC, every budget counted from an ideal arrival of 0.
if {$parasitics eq "extracted"} {
  rename create_clock sta_create_clock
  proc create_clock {args} {
    uplevel 1 [list sta_create_clock {*}$args]
    set index [lsearch -exact $args -name]
    if {$index < 0} { error "flat_timing: a clock without -name" }
    set name [lindex $args [expr {$index + 1}]]
    set_propagated_clock [get_clocks $name]
  }
}
read_sdc $::env(SDC)

# The top's SDC sees each partition as a block, so the derate that the
# SRAM's typical-only view takes in the partition's SDC is repeated here.
set sram [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late  -cell_delay 1.10 $sram
} else {
  fail "no fakeregfile_64x64 Liberty cell among the Liberty files"
}

if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
} else {
  lappend notes "ideal clocks and no wire load: the numbers are for placed netlists"
}

# ============================================================================
# Slack
# ============================================================================
set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tag "flat_${mode}_${corner}"
puts [format "FIGURE %s_wns_ps %.1f" $tag $wns]
puts [format "FIGURE %s_tns_ps %.1f" $tag $tns]
puts [format "FIGURE %s_hold_ps %.1f" $tag $hold]

report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt

# Setup is closed at the slow corner, hold at both.
if {$corner eq "ss" && $wns < 0} {
  fail [format "setup slack %.1f ps, TNS %.1f ps" $wns $tns]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps" $hold]
}

# ============================================================================
# Paths across the partition boundary
# ============================================================================
set boundary [get_pins -quiet u_partition_*/*]
if {[llength $boundary] == 0} {
  fail "no partition pins to time through"
  verdict
}
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $label path crosses a partition boundary"
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "FIGURE %s_boundary_%s_ps %.1f" $tag $label $worst]
  foreach path [lrange $paths 0 4] {
    puts [format "  %s %8.1f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 5 -digits 1 \
    > $prefix.boundary_$label.rpt
}
verdict
