# Picture of a level at one stage

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

proc layout_image {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$height / 2000.0}] $::env(IMAGE_FILE)
}

gui::show "layout_image" false
puts "Image: $::env(IMAGE_FILE)"
