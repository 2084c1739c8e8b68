# Slice outline from the synthesized area

source [file join [file dirname [info script]] .. plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops are counted at the size of the scan flop that replaces them after
# the floorplan, so the outline holds the utilization once they are swapped.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [master_area $scan_master]}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
# Spares, the clock tree and repair add cells after the floorplan, so the core
# is sized for the cell area at routing.
set core_area [expr {($cell_area * $::plan(slice_growth) + $macro_area) / $::plan(slice_utilization)}]

# Slice shape
# The engine must come out as a 3:2 rectangle, which fixes the slice's
# width for a given area. The engine's excess width over 1.5 times its
# height grows with the slice width, so bisection finds the root.
set margin $::plan(slice_margin)
set low 10.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set core_width [expr {($low + $high) / 2}]
  set core_height [expr {$core_area / $core_width}]
  lassign [engine_die [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] engine_width engine_height
  if {$engine_width > $::plan(engine_aspect) * $engine_height} {
    set high $core_width
  } else {
    set low $core_width
  }
}

proc round_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
set die_width [round_up [expr {$core_width + 2 * $margin}] $::plan(slice_grid_x)]
set die_height [round_up [expr {$core_area / ($die_width - 2 * $margin) + 2 * $margin}] $::plan(slice_grid_y)]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]]

puts [format "Slice outline: cells %.1f um2 (%d flops as SDFHx1), times %.2f, SRAMs %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $flops $::plan(slice_growth) $macro_area $core_area [expr {100 * $::plan(slice_utilization)}]]
puts "Slice outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
lassign [engine_die $die_width $die_height] engine_width engine_height
puts [format "Slice outline: engine die %.1f x %.1f um" $engine_width $engine_height]

# Kept registers
# ptr_range_err in fmask_dec has no reader in the base revision, and the
# respin's PTR_ERR is built on it from spare cells. The floorplan's
# eliminate_dead_logic removed it with the 13 cells of its input logic, so
# it is dont_touch from here until scripts/scan_swap.tcl, which releases
# it because a dont_touch flop stops the scan swap and the tree builder.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *ptr_range_err* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 1} {
  error "outline: $kept ptr_range_err registers, expected 1"
}
puts "Slice outline: ptr_range_err kept"
