# ============================================================================
# check_flow.tcl  Constraints, macros and supplies of a placed level
# ============================================================================
# Reads STAGE_DB with the level's environment from the Makefile. CHECK_CASE
# names a script that alters the database or the SDC list first, which is
# how the check is shown failing on a bad input.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

set design_input $::env(STAGE_DB)
source flow/load.tcl
set block [ord::get_db_block]
set sdc_files [list $::env(SDC_FUNC) $::env(SDC_SHIFT)]
set sdc_timed $::env(SDC_FUNC)
if {[info exists ::env(CHECK_CASE)]} {
  puts "check_flow: altered by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Every object query in an SDC must find something. The queries are wrapped
# for the session, so that an empty result stops the read with an error. The
# timed SDC is read first, alone, for the endpoint check below.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_flow_COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc_timed} message]} {
  fail "$sdc_timed: $message"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
estimate_parasitics -placement
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  fail "check_setup on $sdc_timed reports:\n$report"
}

foreach sdc $sdc_files {
  if {$sdc eq $sdc_timed} continue
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
}

# ============================================================================
# Macros
# ============================================================================
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are unconnected"
}
# Cells from global placement are not on their rows yet, so the grid is
# checked with them unplaced, and their own supply pins are counted above.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { $inst setPlacementStatus NONE }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================
puts "check_flow: [llength $macros] macros, $unconnected unconnected supply pins"
if {[llength $failures]} {
  puts "CHECK FLOW FAIL ([llength $failures])"
  exit 1
}
puts "CHECK FLOW PASS"
