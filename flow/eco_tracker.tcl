# ============================================================================
# eco_tracker.tcl  Threshold-voltage ECO on the routed top
# ============================================================================
# Cells on setup paths that miss at SS with extracted parasitics move to the
# SLVT flavour of the same cell. The flavours share their footprint and pin
# shapes, so the routing stands and only the GDS changes. The swap stops
# when setup is met, when a round finds no cell left to swap, or before the
# SLVT share of the top's cells would pass its limit. Hold at FF is read
# afterwards and the stage fails on a hold miss.
set design_input $::env(LEVEL_DIR)/5_3_route.odb
set corners {slow fast}
source flow/corners_tracker.tcl
source flow/report_stage_tracker.tcl
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
set slvt_limit 0.32

# Extraction drops the router's patches from the database it runs on, and
# this stage writes its database, so the parasitics are extracted in a
# session of their own.
set spef $::env(LEVEL_DIR)/5_4_eco_start.spef
set script [open $::env(LEVEL_DIR)/5_4_eco_extract.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { puts $script "read_lef $lef" }
puts $script "read_db $design_input"
puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -exit $::env(LEVEL_DIR)/5_4_eco_extract.tcl > $::env(LEVEL_DIR)/logs/5_4_eco_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_built_tree_sdc

# Sign-off times no scan-enable pin, so the swaps are chosen with
# scan_enable at 0, and hold is read with it free again.
set_case_analysis 0 [get_ports scan_enable]

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [string match FILLER* $name] || [string match TAP* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

# Instances on the failing setup paths at SS, read from the path report
proc failing_instances {} {
  set file [file join $::reports 5_4_eco_paths.rpt]
  report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -format full > $file
  set handle [open $file]
  set found [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+[0-9.-]+\s+[0-9.-]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+_ASAP7_75t_(L|R))\)} $line -> inst pin master]} {
      dict set found $inst $master
    }
  }
  close $handle
  return $found
}

# ============================================================================
# Swap rounds
# ============================================================================
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set worst [sta::worst_slack -max]
  puts [format "eco: round %d, worst setup %.1f ps, SLVT share %.1f%%" $round $worst [expr {100 * [slvt_share]}]]
  if {$worst >= 0} break
  set candidates [failing_instances]
  if {[dict size $candidates] == 0} {
    puts "eco: no cell left to swap on the failing paths"
    break
  }
  set done 0
  dict for {inst master} $candidates {
    if {[slvt_share] >= $slvt_limit} break
    regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [get_cells [string map {[ \\[ ] \\]} $inst]] $target
    incr done
  }
  incr swapped $done
  puts "eco: round $round swapped $done cells to SLVT"
  if {$done == 0} break
}

set worst_setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_enable]
puts [format "eco: %d cells swapped, worst setup %.1f ps, worst hold %.1f ps, SLVT share %.1f%%" \
  $swapped $worst_setup [sta::worst_slack -min] [expr {100 * [slvt_share]}]]
report_stage 5_4_eco
if {[sta::worst_slack -min] < 0} {
  error "eco: the swaps leave a hold miss"
}
write_db $::env(LEVEL_DIR)/5_4_eco.odb
