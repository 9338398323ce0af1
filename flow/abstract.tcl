# ============================================================================
# abstract.tcl  Partition abstract LEF or one corner's Liberty view
# ============================================================================
# VIEW names the view: lef, slow, typical or fast. Each Liberty view is
# written in a session of its own with one corner loaded, since with several
# loaded every view takes the slow corner's clock-to-output.
set view $::env(VIEW)
set design_input $::env(LEVEL_DIR)/6_final.odb
set views $::env(LEVEL_DIR)/views/final
file mkdir $views

if {$view eq "lef"} {
  set corners {slow}
  source flow/corners.tcl
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
} else {
  set corners [list $view]
  source flow/corners.tcl

  # The view is written from the SDC without its port driver, whose delay
  # write_timing_model would otherwise add to every arc.
  read_spef $::env(LEVEL_DIR)/6_final.spef
  set ::timing_model_view 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  # Setup at the inputs' slew limit, hold at an ideal edge (view_inputs.tcl)
  source flow/view_inputs.tcl
  view_write_model $::env(DESIGN)_$view $::env(DESIGN) $views/$::env(DESIGN)_$view.lib
  # The hold corner's clock-to-output arcs from the early paths
  # (view_outputs.tcl); the slow and typical views keep the writer's arcs,
  # which are late and count the SDC's output load in as well.
  if {$view eq "fast"} {
    source flow/view_outputs.tcl
    view_early_outputs $views/$::env(DESIGN)_$view.lib $::env(LEVEL_DIR)/6_final.spef dsp_clk
  }
}
