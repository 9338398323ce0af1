# ============================================================================
# tight_limit.tcl  Clock-path slew limit tightened to 30 ps
# ============================================================================
# Sourced by scripts/clock_slew.tcl through CHECK_CASE after the mode's SDC.
# Every tree's trunks and leaves reach more than 30 ps at every corner, so
# each session must fail.
set_max_transition 30 -clock_path [all_clocks]
