# ============================================================================
# xpm_tracker.func.sdc  Top constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name dsp_clk -period 941  [get_ports dsp_clk]
create_clock -name hclk    -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {dsp_clk hclk}]
set_clock_uncertainty -hold 8   [get_clocks {dsp_clk hclk}]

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


# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside  [at_mean_arrival dsp_clk]
set hclk_outside [at_mean_arrival hclk]

# ============================================================================
# dsp_clk interfaces
# ============================================================================
# Symbols, from the equalizer and to carrier-phase recovery
set_input_delay  {*}$dsp_outside -max 376 [get_ports sym_in_*]
set_input_delay  {*}$dsp_outside -min 0   [get_ports sym_in_*]
set_output_delay {*}$dsp_outside -max 376 [get_ports sym_out_*]
set_output_delay {*}$dsp_outside -min 0   [get_ports sym_out_*]

# Sideband
set_input_delay  {*}$dsp_outside -max 470 [get_ports sb_*]
set_input_delay  {*}$dsp_outside -min 0   [get_ports sb_*]

# Scan ports also capture at the functional clock once the chains are
# stitched, so they take the sideband's budget in this mode. Chain 35 is
# the band's hclk chain and counts from hclk.
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend dsp_scan_in "scan_in\[$chain\]"
  lappend dsp_scan_out "scan_out\[$chain\]"
}
set dsp_scan_in   [get_ports $dsp_scan_in]
set dsp_scan_out  [get_ports $dsp_scan_out]
set hclk_scan_in  [get_ports {scan_in[35]}]
set hclk_scan_out [get_ports {scan_out[35]}]
set_input_delay  {*}$dsp_outside  -max 470 $dsp_scan_in
set_input_delay  {*}$dsp_outside  -min 0   $dsp_scan_in
set_output_delay {*}$dsp_outside  -max 470 $dsp_scan_out
set_output_delay {*}$dsp_outside  -min 0   $dsp_scan_out
set_input_delay  {*}$hclk_outside -max 470 $hclk_scan_in
set_input_delay  {*}$hclk_outside -min 0   $hclk_scan_in
set_output_delay {*}$hclk_outside -max 470 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0   $hclk_scan_out

# With scan_enable low no flop captures a scan input, and scan_out carries
# no data (interface definition, ports), so scan paths need no setup in
# this mode. Sign-off's equivalence check proves, with scan_enable held
# low, that the final netlist equals the synthesized one, which reads no
# scan input. The chains that cross the die to the partitions are timed in
# mode shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ============================================================================
# hclk interface, AHB-Lite
# ============================================================================
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay  {*}$hclk_outside -max 1375 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1375 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# Both resets are asynchronous to every clock and enter synchronizers. The
# input delays name each reset's own clock and add nothing, so that the
# bound of one dsp_clk period from the pin counts the wire alone. Hold does
# not apply to an asynchronous input.
set resets [get_ports {dsp_rst_n hresetn}]
set_input_delay {*}$dsp_outside  0 [get_ports dsp_rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Crossings between dsp_clk and hclk
# ============================================================================
# The clocks are asynchronous. Configuration and angle snapshots cross as
# bundles held stable and qualified by a synchronized toggle, so each path
# only needs to settle within one dsp_clk period, the shortest time between
# the toggle's arrival and the capture of the bundle. Hold does not apply.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
