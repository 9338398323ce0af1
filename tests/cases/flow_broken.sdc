# ============================================================================
# flow_broken.sdc  Partition SDC with a stale name and no output delays
# ============================================================================
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_input_delay 450 -clock dsp_clk [get_ports {sym_in_* matrix_* config_* dsp_reset scan_*}]
set_input_delay 450 -clock dsp_clk [get_ports sym_in_enable]
