# ============================================================================
# corners.tcl  Corner libraries, the database and constraints after the tree
# ============================================================================
# The caller sets design_input and corners, a list of slow, typical and fast.
# A partition reads its macros' views (the SRAM has a typical view only,
# which every corner reads). A top reads, for each corner, the partition's
# own view of that corner from PARTITION_VIEWS. The kit's Liberty files put
# timing groups on some output pins, and its fast and typical files differ
# from the slow ones in a few arcs of unused cells.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set corner_tags {slow _SS_ typical _TT_ fast _FF_}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/xpm_partition_$corner.lib
  } else {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $design_input
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# ============================================================================
# Partition clock insertion (top)
# ============================================================================
# The partition's view states the spread of its registers' clock arrival as
# the dsp_clk pin's min and max clock tree path. Their mean, rising, stands
# for the mean arrival of the partition's registers behind the pin.
proc partition_insertion {corner} {
  set path $::env(PARTITION_VIEWS)/xpm_partition_$corner.lib
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {pin\("dsp_clk"\) \{(.*?)\n    \}} $text -> pin]} {
    error "partition_insertion: no dsp_clk pin in $path"
  }
  set values {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $pin -> value]} {
      error "partition_insertion: no ${type}_clock_tree_path on dsp_clk in $path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ============================================================================
# Constraints after the tree
# ============================================================================
# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built and parasitics are estimated. flow_sdc.tcl counts
# scan_enable from the ideal clock edge, some 270 ps ahead of every flop once
# the tree is built. Hold repair then padded the net with a chain that setup
# missed, so it counts from the mean arrival here like every other input.
proc read_built_tree_sdc {} {
  set ::clock_tree_built 1
  uplevel #0 source flow/flow_sdc.tcl
  set_input_delay 0 {*}[at_mean_arrival dsp_clk] [get_ports scan_enable]
}
