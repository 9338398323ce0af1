# ============================================================================
# flow_sdc.tcl  Functional constraints as the flow times them
# ============================================================================
read_sdc $::env(SDC_FUNC)

# Sign-off holds scan_enable in each mode. The flow frees it, so that repair
# buffers its net to every scan flop and clock gate, and times it against
# dsp_clk like any other input.
unset_case_analysis [get_ports scan_enable]
set_input_delay 0 -clock dsp_clk [get_ports scan_enable]

# A level's fanout limit for repair (MAX_FANOUT, none where 0; the Makefile
# gives the reason). Sign-off's constraints set none.
if {$::env(MAX_FANOUT) > 0} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
