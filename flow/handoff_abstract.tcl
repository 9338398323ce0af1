# ============================================================================
# handoff_abstract.tcl  Top abstract LEF or one corner's Liberty view
# ============================================================================
# VIEW names the view (lef, slow, typical or fast), HANDOFF_DB and
# HANDOFF_SPEF the final database and parasitics, HANDOFF_OUT the file to
# write. Each Liberty view is written in a session of its own with one
# corner loaded, since with several loaded every view takes the slow
# corner's clock-to-output.
set view $::env(VIEW)
set design_input $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUT)

if {$view eq "lef"} {
  set corners {slow}
  source flow/corners.tcl
  # The top's abstract blocks only the metal that it draws, so that the
  # reserved M7 tracks stay open to the chip's router.
  write_abstract_lef $output
} else {
  set corners [list $view]
  source flow/corners.tcl
  read_spef $::env(HANDOFF_SPEF)

  # The top's SDC drives every input from a buffer, whose delay
  # write_timing_model would add to every arc. The view is written from a
  # copy of the SDC without that line, kept in a scratch file.
  set file [open $::env(SDC_FUNC)]
  set text [read $file]
  close $file
  if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
    error "handoff_abstract: expected one set_driving_cell line in $::env(SDC_FUNC)"
  }
  set file [file tempfile sdc .sdc]
  puts -nonewline $file $text
  close $file

  set ::clock_tree_built 1
  read_sdc $sdc
  file delete $sdc
  # Setup at the inputs' slew limit, hold at an ideal edge (view_inputs.tcl)
  source flow/view_inputs.tcl
  view_write_model $::env(DESIGN)_$view $::env(DESIGN) $output
  # The hold corner's clock-to-output arcs from the early paths
  # (view_outputs.tcl), as in the partition's views.
  if {$view eq "fast"} {
    source flow/view_outputs.tcl
    view_early_outputs $output $::env(HANDOFF_SPEF) {dsp_clk hclk}
  }
}
