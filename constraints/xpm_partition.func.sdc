# ============================================================================
# xpm_partition.func.sdc  Partition constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# dsp_clk
# ============================================================================
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the scan enable low, so the flops' scan inputs and
# the clock gates' test enables take no part.
set_case_analysis 0 [get_ports scan_enable]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so its arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Port drivers and loads
# ============================================================================
# The timing model for the top is written without a driver, because
# write_timing_model adds the driver's delay to every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# ============================================================================
# Symbol interface
# ============================================================================
# 376 ps of the top's budget, plus its port buffer and channel wire.
set_input_delay  {*}$outside -max 450 [get_ports sym_in_data*]
set_input_delay  {*}$outside -min 0   [get_ports sym_in_data*]
set_output_delay {*}$outside -max 450 [get_ports sym_out_data*]
set_output_delay {*}$outside -min 0   [get_ports sym_out_data*]

# Valid and start fan out along the west channel from the band's west end.
set_input_delay  {*}$outside -max 500 [get_ports {sym_in_valid sym_in_start}]
set_input_delay  {*}$outside -min 0   [get_ports {sym_in_valid sym_in_start}]

# ============================================================================
# Band interface
# ============================================================================
set band_inputs [get_ports {matrix_* config_* dsp_reset}]
set_input_delay  {*}$outside -max 550 $band_inputs
set_input_delay  {*}$outside -min 0   $band_inputs
set_output_delay {*}$outside -max 550 [get_ports gradient_*]
set_output_delay {*}$outside -min 0   [get_ports gradient_*]

# ============================================================================
# Scan ports
# ============================================================================
# Chains run at the functional clock too once they are stitched, so their
# ports keep the band's budget here and the tester's in shift mode.
set_input_delay  {*}$outside -max 550 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
