# Partial placement blockage over the strip above the south edge

# The pin registers fill eight rows above the south edge and the write FIFO
# pointers three more (engine/edge_registers.tcl). The logic that they load
# and drive settles right above them, and the repairs' buffers and hold
# buffers join it there: in closure round 13, at global routing, the strip
# from 2.2 to 10 um read 70.6% of cell area and 14.2 signal pins per um2
# between x = 140 and 220 um, and most of detailed routing's violations
# stayed in it (closure round 14). EDGE_STRIP_DENSITY (percent) caps global
# placement's use of the sites from the core's edge to EDGE_STRIP_HEIGHT
# (um): global placement fills the other sites with dummy cells. The
# blockage goes with the channels' after resizing (engine/open_channels.tcl),
# so the cells added later may use the room that it kept.
if {[env_var_exists_and_non_empty EDGE_STRIP_DENSITY]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set density $::env(EDGE_STRIP_DENSITY)
  set height $::env(EDGE_STRIP_HEIGHT)
  if {![string is double -strict $density] || $density <= 0 || $density >= 100} {
    error "edge_strip: EDGE_STRIP_DENSITY $density is not a percentage between 0 and 100"
  }
  if {![string is double -strict $height] || $height <= 0} {
    error "edge_strip: EDGE_STRIP_HEIGHT $height is not a height in um"
  }
  set top [expr {[$core yMin] + round($height * $dbu)}]
  set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $top]
  $strip setMaxDensity $density
  puts [format "Edge strip: global placement may use %.1f%% of the sites up to %.3f um above the core's south edge" \
    $density [expr {double($top - [$core yMin]) / $dbu}]]
}
