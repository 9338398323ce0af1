# ============================================================================
# xpm_tracker.shift.sdc  Top constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks from the tester
# ============================================================================
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name hclk    -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {dsp_clk hclk}]
set_clock_uncertainty -hold 8   [get_clocks {dsp_clk hclk}]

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


# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside  [at_mean_arrival dsp_clk]
set hclk_outside [at_mean_arrival hclk]

# ============================================================================
# Tester interface
# ============================================================================
# Every chain is on dsp_clk except the band's chain 35 on hclk, so that
# chain's ports and the AHB ports count from hclk and the rest from dsp_clk.
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[35]}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp scan_out[35]}]
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend dsp_scan_in "scan_in\[$chain\]"
  lappend dsp_scan_out "scan_out\[$chain\]"
}
set dsp_inputs  [get_ports [concat {sym_in_* sb_*} $dsp_scan_in]]
set dsp_outputs [get_ports [concat {sym_out_*} $dsp_scan_out]]

set_input_delay  {*}$dsp_outside  -max 2000 $dsp_inputs
set_input_delay  {*}$dsp_outside  -min 0    $dsp_inputs
set_output_delay {*}$dsp_outside  -max 2000 $dsp_outputs
set_output_delay {*}$dsp_outside  -min 0    $dsp_outputs
set_input_delay  {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# Both resets are asynchronous to every clock and enter synchronizers. The
# bound from the pin is the functional one. Hold does not apply.
set resets [get_ports {dsp_rst_n hresetn}]
set_input_delay {*}$dsp_outside  0 [get_ports dsp_rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Crossings between dsp_clk and hclk
# ============================================================================
# The clocks stay asynchronous in shift, and no chain crosses between them.
# Bundles and toggles keep the functional bound. Hold does not apply.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
