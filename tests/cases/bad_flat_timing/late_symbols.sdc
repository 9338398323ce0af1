# ============================================================================
# late_symbols.sdc  Top constraints with symbols arriving 900 ps late
# ============================================================================
# Leaves 41 ps for the input path of every symbol bit, counted like the real
# budget from the mean clock arrival, so flat timing must miss setup at the
# slow corner.
source constraints/xpm_tracker.func.sdc
set_input_delay {*}[at_mean_arrival dsp_clk] -max 900 [get_ports sym_in_data*]
