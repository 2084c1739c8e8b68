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
# Outline
# The outline was frozen with the RTL and the limits hold it as a goal, so
# it is fixed here rather than sized again from this netlist. Spares, the
# clock tree and repair add cells after the floorplan, so the projected
# utilization grows the synthesized cell area as the plan measured.
set margin $::plan(slice_margin)
set die_width [format %.3f $::plan(slice_width)]
set die_height [format %.3f $::plan(slice_height)]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set projected [expr {($cell_area * $::plan(slice_growth) + $macro_area) / $core_area}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]]

puts [format "Slice outline: cells %.1f um2 (%d flops as SDFHx1), times %.2f, SRAMs %.1f um2, core %.1f um2, projected %.1f%% against %.0f%%" \
  $cell_area $flops $::plan(slice_growth) $macro_area $core_area [expr {100 * $projected}] \
  [expr {100 * $::plan(slice_utilization)}]]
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
