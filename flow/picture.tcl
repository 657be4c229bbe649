# Layout picture

# Read the views and the layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_VIEWS) {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, pins and the supply straps
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(PICTURE_MODE) eq "congestion"} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route overflow" $::env(CONGESTION_REPORT)]
    gui::select_marker_category $category
  }
  set resolution 0.5
  if {$::env(PICTURE_MODE) eq "layout"} {
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M2" visible true
    set resolution 0.12
  }
  if {$::env(PICTURE_MODE) eq "density"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement rebuild
  }

  # Draw the die exactly, so that marks added later fall on their places
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  save_image -resolution $resolution -area $area $::env(IMAGE_FILE)
}
gui::show save_picture false
