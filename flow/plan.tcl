# Floorplan plan of both levels, in um

array set ::plan {
  slice_utilization 0.53
  slice_margin 0.54
  engine_aspect 1.5
  engine_margin 1.08
  column 12.0
  band 18.0
  channel 10.0
  slice_grid_x 0.432
  slice_grid_y 0.27
}

# Engine die for a slice die of width by height: two rows of four slices
# beside the west column and above the south band.
proc engine_die {width height} {
  set die_width [expr {2 * $::plan(engine_margin) + $::plan(column) + 4 * $width + 3 * $::plan(channel)}]
  set die_height [expr {2 * $::plan(engine_margin) + $::plan(band) + 2 * $height + $::plan(channel)}]
  return [list $die_width $die_height]
}
