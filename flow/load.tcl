# ============================================================================
# load.tcl  Kit views, libraries and the level's design
# ============================================================================
# The kit's Liberty files put timing groups on some output pins.
suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $::env(DESIGN)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
