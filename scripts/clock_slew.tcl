# ============================================================================
# clock_slew.tcl  Slew at every clock-tree pin of a final layout
# ============================================================================
# One corner and one mode a session, on the level's final database and its
# extracted parasitics. The environment gives LEVEL, CORNER, MODE, DB, SPEF,
# LIBERTY, SDC and REPORTS, and CLOCK_SLEW_PS where the SDC sets no limit of
# its own on clock paths. CHECK_CASE may name a Tcl file that is sourced
# after the SDC, which is how the check is shown failing on a bad input.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc verdict {} {
  global failures tag
  if {[llength $failures]} {
    puts "CLOCK SLEW $tag FAIL ([llength $failures])"
    exit 1
  }
  puts "CLOCK SLEW $tag PASS"
  exit 0
}

set tag "?"
foreach name {LEVEL CORNER MODE DB SPEF LIBERTY SDC REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} { verdict }
set tag "$::env(LEVEL) $::env(MODE) $::env(CORNER)"
foreach path [concat $::env(DB) $::env(SPEF) $::env(LIBERTY) $::env(SDC)] {
  if {![file exists $path]} { fail "missing file $path" }
}
if {[llength $failures]} { verdict }
file mkdir $::env(REPORTS)
set report $::env(REPORTS)/$::env(LEVEL).$::env(MODE).$::env(CORNER).rpt

# ============================================================================
# Design and parasitics
# ============================================================================
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Slews and limits are read in ps, the unit of the kit's Liberty and of the
# SDC. The first Liberty file read sets the unit.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "time unit is [sta::unit_scale time] s, not 1 ps"
  verdict
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC's clock-path limits are recorded as it sets them. A clock is held
# to the tightest of the SDC's limits on it and CLOCK_SLEW_PS.
set clock_limits {}
rename set_max_transition sta_set_max_transition
proc set_max_transition {args} {
  uplevel 1 [list sta_set_max_transition {*}$args]
  if {"-clock_path" ni $args} return
  lassign [lsearch -all -inline -not -glob $args -*] value objects
  set names {}
  foreach object $objects {
    if {[catch {get_name $object} name]} { set name $object }
    foreach clock [get_clocks -quiet $name] { lappend names [get_name $clock] }
  }
  if {[llength $names] == 0} {
    fail "set_max_transition -clock_path $value names no clock"
  }
  foreach name $names {
    if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
      dict set ::clock_limits $name $value
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "clock_slew: altered by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set_propagated_clock [all_clocks]

# A load that the SDC sets after the parasitics are read is timed wrongly
# until they are read again.
read_spef $::env(SPEF)

set default_limit ""
if {[info exists ::env(CLOCK_SLEW_PS)] && $::env(CLOCK_SLEW_PS) ne ""} {
  set default_limit $::env(CLOCK_SLEW_PS)
}
proc clock_limit {name} {
  set limit $::default_limit
  if {[dict exists $::clock_limits $name]} {
    set own [dict get $::clock_limits $name]
    if {$limit eq "" || $own < $limit} { set limit $own }
  }
  return $limit
}

# ============================================================================
# Clock-tree pins
# ============================================================================
# Every pin on a net of a clock's network counts: the drivers and inputs of
# buffers, inverters, gates and muxes, and the clock pins of registers and
# macros. A pin that the timer gives no slew is an unread pin, which fails.
set pins {}
set pin_clocks {}
set drivers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set nets [sta::find_clk_nets $clock]
  if {[llength $nets] == 0} {
    fail "clock $clock_name reaches no net"
  }
  foreach db_net $nets {
    set net [get_nets [$db_net getName]]
    set net_name [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set pins [get_full_name $pin] $pin
      dict lappend pin_clocks [get_full_name $pin] $clock_name
      if {[get_property $pin direction] eq "output"} { dict set drivers [get_full_name $pin] $net_name }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      dict set pins [get_full_name $port] $port
      dict lappend pin_clocks [get_full_name $port] $clock_name
      if {[get_property $port direction] eq "input"} { dict set drivers [get_full_name $port] $net_name }
    }
  }
}
if {[dict size $pins] == 0} {
  fail "no clock network found"
  verdict
}
puts "clock_slew: [llength [all_clocks]] clocks, [dict size $pins] pins on their networks"

# A clock net that the SPEF leaves out is timed without its wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing 0
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {[dict exists $drivers $name]} {
    incr missing
    if {$missing <= 3} { puts "  no parasitics on [dict get $drivers $name]" }
  }
}
if {$missing} {
  fail "$missing clock nets have no parasitics"
}

set count 0
set over 0
set unread 0
set worst -1.0
set worst_pin ""
set worst_limit ""
set lines {}
dict for {name pin} $pins {
  set clocks [lsort -unique [dict get $pin_clocks $name]]
  set limit ""
  foreach clock $clocks {
    set clock_limit [clock_limit $clock]
    if {$clock_limit ne "" && ($limit eq "" || $clock_limit < $limit)} { set limit $clock_limit }
  }
  if {$limit eq ""} {
    fail "no clock-path slew limit for [join $clocks {, }]"
    verdict
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unread
    if {$unread <= 3} { puts "  no slew at $name" }
    continue
  }
  incr count
  lappend lines [list $slew $limit $name]
  if {$slew > $limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
    set worst_limit $limit
  }
}
if {$unread} {
  fail "$unread clock-tree pins have no slew"
}

# ============================================================================
# Results
# ============================================================================
set file [open $report w]
puts $file [format "%-10s %-10s %s" "Slew (ps)" "Limit (ps)" "Pin"]
foreach line [lsort -real -decreasing -index 0 $lines] {
  lassign $line slew limit name
  puts $file [format "%-10.1f %-10.1f %s" $slew $limit $name]
}
close $file

set figure "$::env(LEVEL)_clock_slew_$::env(MODE)_$::env(CORNER)"
puts [format "FIGURE %s_ps %.1f" $figure $worst]
puts [format "FIGURE %s_pins %d" $figure $count]
puts [format "FIGURE %s_pins_over %d" $figure $over]
puts [format "clock_slew: %s worst %.1f ps (at most %s) at %s" $tag $worst $worst_limit $worst_pin]
if {$over} {
  foreach line [lrange [lsort -real -decreasing -index 0 $lines] 0 2] {
    lassign $line slew limit name
    if {$slew > $limit} { puts [format "  %.1f ps over %s ps at %s" $slew $limit $name] }
  }
  fail [format "%d of %d clock-tree pins over the limit, worst %.1f ps at %s" $over $count $worst $worst_pin]
}
verdict
