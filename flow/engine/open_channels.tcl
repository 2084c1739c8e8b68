# Channels: logic out, then open to buffers

# Global placement prices the channels' blockages only as full bins, so it
# leaves some cells over them. Each of those cells is moved to the nearer of
# the column and the band, which is where the legaliser's own search would
# end, and legalised with the blockages still in place. The legaliser's
# search from a north channel reaches the band only after 140 um, and took
# over six minutes with an unbounded reach. The reach below is in um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set channels {}
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}
set column_right [$core xMax]
set band_top [$core yMax]
foreach box $channels {
  set column_right [expr {min($column_right, [$box xMin])}]
  set band_top [expr {min($band_top, [$box yMin])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set placement [$inst getPlacementStatus]
  if {$placement ne "PLACED"} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set inside 0
  foreach box $channels {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  set to_column [expr {[$cell xMax] - $column_right}]
  set to_band [expr {[$cell yMax] - $band_top}]
  if {$to_column < $to_band} {
    $inst setLocation [expr {[$cell xMin] - $to_column}] [$cell yMin]
  } else {
    $inst setLocation [$cell xMin] [expr {[$cell yMin] - $to_band}]
  }
  incr moved
}
puts "Engine channels: $moved cells moved out of the channels"
detailed_placement -max_displacement {100 50}

# Repair and the clock tree may then use the channels. Cells legalised here
# move little in the later legalisations.
set opened 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "Engine channels: $opened placement blockages removed"
