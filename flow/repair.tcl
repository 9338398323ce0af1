# ============================================================================
# repair.tcl  Repair steps that the back-end stages share
# ============================================================================
# Level settings (back_end.mk): SETUP_SCAN_OFF and CLOCK_PORT_STUBS.

# Slew, load and fanout, with the margin in percent. The nets from the
# clock ports named in CLOCK_PORT_STUBS are stubs to their port buffers
# (top) and take no buffer.
proc repair_electrical {margin} {
  set block [ord::get_db_block]
  set port_nets {}
  foreach clock $::env(CLOCK_PORT_STUBS) {
    lappend port_nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
  }
  if {[llength $port_nets]} { set_dont_touch $port_nets }
  if {$margin > 0} {
    repair_design -slew_margin $margin -cap_margin $margin
  } else {
    repair_design
  }
  if {[llength $port_nets]} { unset_dont_touch $port_nets }
}

# Setup and hold, with margins in ps. Sign-off times no scan-enable pin
# (scan_enable is 0 in func and 1 in shift), but the flow's SDC frees it.
# At the top its max-delay paths into the hclk flops held the repair at
# -69 ps on 554 endpoints while the band's own paths went unrepaired, so
# with SETUP_SCAN_OFF = 1 setup is repaired with scan_enable at 0 and hold
# with it free, one after the other.
proc repair_setup_hold {setup_margin hold_margin} {
  if {$::env(SETUP_SCAN_OFF)} {
    set_case_analysis 0 [get_ports scan_enable]
    repair_timing -setup -setup_margin $setup_margin -verbose
    unset_case_analysis [get_ports scan_enable]
    repair_timing -hold -hold_margin $hold_margin -verbose
  } else {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  }
}
