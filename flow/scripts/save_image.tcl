# Picture of a level at one stage

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# IMAGE_VIEW=congestion marks global routing's overflowing cells from its
# congestion report, over the cells and without the wires. The congestion
# heat map needs the router's own data, which a saved database lacks.
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "layout"}]

proc layout_image {view} {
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
  if {$view eq "congestion"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set report $::env(REPORTS_DIR)/congestion.rpt
    if {![file exists $report]} {
      error "save_image: no congestion report $report"
    }
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Congestion" $report]
    gui::select_marker_category $markers
  }
  save_image -resolution [expr {$height / 2000.0}] $::env(IMAGE_FILE)
}

gui::show "layout_image $view" false
puts "Image: $::env(IMAGE_FILE)"
