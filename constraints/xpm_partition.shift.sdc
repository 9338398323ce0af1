# ============================================================================
# xpm_partition.shift.sdc  Partition constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# dsp_clk from the tester
# ============================================================================
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# ============================================================================
# Mode
# ============================================================================
# Shift holds the scan enable high, which selects every flop's scan input
# and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_enable]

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
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# ============================================================================
# Tester interface
# ============================================================================
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
