# ============================================================================
# scan_replace.tcl  Scan flops and clock-gate test enables
# ============================================================================
set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_enable]
if {$scan_port eq "NULL"} {
  error "scan_replace: the level has no scan_enable port"
}
set scan_enable [$scan_port getNet]

# ============================================================================
# Flops
# ============================================================================
# Each DFFHQN becomes the SDFH of its drive. Both have only QN, so no output
# changes polarity. SI takes the flop's own D until the chains are stitched,
# which needs no tie cells and leaves both modes capturing D.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} continue
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFH$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne "NULL" && $old ne $scan_enable} {
    $test_enable disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $test_enable connect $scan_enable
  incr gates
}

puts "scan_replace: $swapped flops swapped to SDFH, $gates clock gates on scan_enable"
