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
#
# A stage that repairs hold passes PORT_HOLD_MARGIN (ps, back_end.mk): every
# min input delay of a data input is read that much smaller, so that hold
# repair keeps that much more slack on the paths from the input ports. The
# level's own sign-off and its views count the port budgets from the mean
# clock arrival of the top's registers, each partition seen through its
# view; the flat analysis counts the partitions' registers too, and its mean
# came out 3.0 ps earlier at FF (run 042: 336.5 against 339.5 ps), which
# the top's own sign-off cannot see. scan_enable is held in every sign-off
# mode and takes no margin; the written hand-off SDC and finish read none.
proc read_built_tree_sdc {{port_hold_margin 0}} {
  set ::clock_tree_built 1
  install_port_hold_margin
  set ::port_hold_margin [expr {$port_hold_margin * 1e-12}]
  set ::port_hold_ports {}
  uplevel #0 source flow/flow_sdc.tcl
  set ::port_hold_margin 0
  set_input_delay 0 {*}[at_mean_arrival dsp_clk] [get_ports scan_enable]
  if {$port_hold_margin > 0} {
    puts [format "port hold margin: %.1f ps off the min input delay of %d ports" \
      $port_hold_margin [llength $::port_hold_ports]]
    if {![llength $::port_hold_ports]} {
      error "port hold margin: no min input delay was read"
    }
  }
}

# Wraps the command that stores an input delay (beneath the signoff SDC
# helper's own wrapper, which it finds installed or installs on top of it).
# A delay stated for min and max at once is stored as two, the min one less
# the margin.
set ::port_hold_margin 0
set ::port_hold_ports {}
proc install_port_hold_margin {} {
  if {[info commands ::port_hold_original] ne ""} return
  set target ::sta::set_input_delay_cmd
  if {[info commands ::clock_arrival::set_delay] ne ""} { set target ::clock_arrival::set_delay }
  rename $target ::port_hold_original
  proc $target {pin edge clock clock_edge reference source network side add delay} {
    if {$::port_hold_margin == 0 || [sta::get_full_name $pin] eq "scan_enable" || $side eq "max"} {
      return [::port_hold_original $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
    }
    if {$side ne "min"} {
      if {$side ni {all min_max}} { error "port hold margin: unknown side '$side'" }
      ::port_hold_original $pin $edge $clock $clock_edge $reference $source $network max $add $delay
    }
    lappend ::port_hold_ports [sta::get_full_name $pin]
    ::port_hold_original $pin $edge $clock $clock_edge $reference $source $network min $add \
      [expr {$delay - $::port_hold_margin}]
  }
}
