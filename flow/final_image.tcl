# ============================================================================
# final_image.tcl  Layout picture of the routed partition
# ============================================================================
read_db $::env(LEVEL_DIR)/6_final.odb
set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Signal wires, cells and the SRAM, without fill and the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $width $height] -width 800 $::env(LEVEL_DIR)/images/6_final.png
