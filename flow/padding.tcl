# ============================================================================
# padding.tcl  One site each side of cells with six signal pins
# ============================================================================
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master isEndCap] || [$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= 6} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: [llength $padded] masters with six or more signal pins"
