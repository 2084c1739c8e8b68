# Engine slices in two rows of four, and the channels between them

source [file join [file dirname [info script]] .. plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "relayout_slice"} {
    if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
      error "macros: unexpected slice instance [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  error "macros: [llength $slices] slices, expected 8"
}
set slices [lsort -integer -index 0 $slices]

# Slices 0 to 3 form the south row above the band, 4 to 7 the north row,
# west to east from the column. Every slice stays in R0, so the north row's
# pins face the middle channel. Slice origins sit on the M5 track pitch, so
# the slices' own M5 pins stay on the engine's tracks.
set master [[lindex $slices 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x0 [expr {double([$core xMin]) / $dbu + $::plan(column)}]
set y0 [expr {double([$core yMin]) / $dbu + $::plan(band)}]
set pitch_x [expr {$width + $::plan(channel)}]
set pitch_y [expr {$height + $::plan(channel)}]
foreach slice $slices {
  lassign $slice index inst
  set x [expr {0.048 * floor(($x0 + ($index % 4) * $pitch_x) / 0.048)}]
  set y [expr {0.27 * floor(($y0 + ($index / 4) * $pitch_y) / 0.27)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Channels
# Soft blockages keep the global placer's logic out of the channels, while
# repair and the clock tree can still put buffers there.
proc channel {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Engine channel (%.3f %.3f) (%.3f %.3f)" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set left [[lindex $slices [expr {4 * $row + $column}] 1] getBBox]
    set right [[lindex $slices [expr {4 * $row + $column + 1}] 1] getBBox]
    channel [$left xMax] [$left yMin] [$right xMin] [$left yMax]
  }
}
set south [[lindex $slices 0 1] getBBox]
set north [[lindex $slices 4 1] getBBox]
channel [$south xMin] [$south yMax] [$core xMax] [$north yMin]

# Band and column
# The top's units are held to their plan areas by inclusive fences. The
# allocator and the dispatcher talk to all eight slices, and the placer
# otherwise pulls them into the middle channel. Inclusive fences let repair
# buffers stay beside their nets. The few cells of the top module itself
# other than buffers (reset register, tie) join the column with the reset
# chains.
proc fence {name x1 y1 x2 y2 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    if {![string match */* [$inst getName]] && [regexp {^(BUF|INV)} $master_name]} {
      continue
    }
    $group addInst $inst
    incr members
  }
  if {$members == 0} {
    error "macros: no cell for the fence $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Engine fence %s (%.3f %.3f) (%.3f %.3f): %d cells" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $members]
}

fence band [$core xMin] [$core yMin] [$core xMax] [$south yMin] {^u_fab_(dist|coll)/}
fence column [$core xMin] [$south yMin] [$south xMin] [$core yMax] \
  {^(u_axil_front|u_regs|u_desc_queue|u_dispatcher|u_allocator|u_reset_chain_\w+)/|^[^/]+$}

foreach slice $slices {
  set inst [lindex $slice 1]
  set box [$inst getBBox]
  puts [format "Engine slice %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
