# ============================================================================
# synth.tcl  Yosys synthesis of one level
# ============================================================================
yosys -import

set top        $::env(DESIGN)
set out_dir    $::env(LEVEL_DIR)
set dont_use   {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }
set liberty    {}
foreach lib $::env(SLOW_LIBS) { lappend liberty -liberty $lib }

# ----------------------------------------------------------------------------
# Cells, macros and sources
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --compat=vcs --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# Registers named *_copy_* are deliberate copies that cut a fan-out (the
# matrix build's alpha and beta, one copy for each pair of turns). Synthesis
# would merge equal registers back into one, so they are kept.
setattr -set keep 1 w:*_copy_* %ci1:+\[Q\] w:* %d

# Unpacked arrays are mapped to registers before synthesis, which would
# otherwise merge an array's writes into one wide word named after element 0
# (cosine_base[0][44]). Each element then keeps its RTL name
# (cosine_base[2][14]).
memory_collect
memory_map

# ----------------------------------------------------------------------------
# Coarse synthesis and kept hierarchy
# ----------------------------------------------------------------------------
# Modules above the size limit stay separate, so that ABC maps each
# arithmetic stage on its own and keeps its registers' names.
synth -top $top -run :fine
set nand2_area 0.08748
foreach cell [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {int($area / $nand2_area)}]
}
foreach module [tee -q -s result.string select -list-mod =A:blackbox] {
  if {![rtlil::has_attr -mod $module area]} {
    rtlil::set_attr -mod -uint $module gate_cost_equivalent 0
  }
}
keep_hierarchy -min_cost $::env(KEEP_SIZE)

# SYNTH_BOOTH = 1 maps the level's multipliers to radix-4 Booth encoding
# with a carry-save tree, which is shallower than the array that the stock
# map builds (the top's 11 x 11 turn products: 734 ps against 792 ps of
# logic at SS before placement).
set booth {}
if {[info exists ::env(SYNTH_BOOTH)] && $::env(SYNTH_BOOTH)} {
  set booth -booth
}
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run coarse:fine -noabc -extra-map $kogge_stone {*}$booth
synth -top $top -run fine: -noabc -extra-map $kogge_stone

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops and logic mapping
# ----------------------------------------------------------------------------
# No adder map: ABC restructures the multipliers' carry chains for delay,
# which the kit's full-adder cells would fix in place.
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

# Hardened blocks are instantiated without parameters, but the front end
# lists their elaborated parameters on every instance, which the timer's
# netlist reader rejects.
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat -top $top {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# ----------------------------------------------------------------------------
# Cell counts of the flat level
# ----------------------------------------------------------------------------
setattr -mod -unset keep_hierarchy
flatten
set report [open $out_dir/reports/cell_count.txt w]
set total [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUF*]]
set macros [llength [tee -q -s result.string select -list t:fakeregfile* t:xpm_partition]]
foreach {label pattern} {
  inverters   INV*
  flops       DFF*
  clock_gates ICG*
  ties        TIE*
  lvt         *_ASAP7_75t_L
  rvt         *_ASAP7_75t_R
  slvt        *_ASAP7_75t_SL
} {
  puts $report [format "%-14s %8d" $label [llength [tee -q -s result.string select -list t:$pattern]]]
}
puts $report [format "%-14s %8d" instances $total]
puts $report [format "%-14s %8d" buffers $buffers]
puts $report [format "%-14s %8d" macros $macros]
puts $report [format "%-14s %8d" logic_cells [expr {$total - $buffers - $macros}]]
set file [open $out_dir/reports/synth_stat.txt]
set stat [read $file]
close $file
if {![regexp "Chip area for top module '\\\\?$top':\\s+(\[0-9.\]+)" $stat -> area]} {
  regexp "Chip area for module '\\\\?$top':\\s+(\[0-9.\]+)" $stat -> area
}
puts $report [format "%-14s %10.1f" cell_area_um2 $area]
close $report
