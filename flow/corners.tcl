# ============================================================================
# corners.tcl  Corner libraries, the database and constraints after the tree
# ============================================================================
# The caller sets design_input and corners, a list of slow, typical and fast.
# The kit's Liberty files put timing groups on some output pins, and its fast
# and typical files differ from the slow ones in a few arcs of unused cells.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The SRAM has a typical view only, which every corner reads.
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $design_input
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# ============================================================================
# Constraints after the tree
# ============================================================================
# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built and parasitics are estimated.
proc read_built_tree_sdc {} {
  set ::clock_tree_built 1
  uplevel #0 source flow/flow_sdc.tcl

  # flow_sdc.tcl counts scan_enable from the ideal clock edge, some 270 ps
  # ahead of every flop once the tree is built. Hold repair then pads the
  # net with a chain that setup misses, so it counts from the mean arrival
  # here like every other input.
  set_input_delay 0 {*}[at_mean_arrival dsp_clk] [get_ports scan_enable]
}
