# Timing repair on the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(CLOCK_TRUNK_MASTER)]} {
  set ::env(CLOCK_TRUNK_PHASE) build
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
if {[info exists ::env(CLOCK_GATE_DETACH)] && $::env(CLOCK_GATE_DETACH)} {
  set ::env(CLOCK_GATE_DETACH_PHASE) attach
  source [file join [file dirname [info script]] clock_gate_detach.tcl]
}
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(CLOCK_REGIONS)]} {
  set ::env(CLOCK_REGION_PHASE) align
  source [file join [file dirname [info script]] clock_regions.tcl]
}
if {[info exists ::env(CLOCK_TRUNK_MASTER)]} {
  set ::env(CLOCK_TRUNK_PHASE) align
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
source [file join [file dirname [info script]] clock_align.tcl]
detailed_placement
global_connect
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Port budgets again, from the padded tree
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Slew and capacitance of the restitched chains
# The reorder gives every chain new hops, so slew and capacitance are
# repaired after it and before timing repair.
repair_design_helper
estimate_parasitics -placement
# HOLD_REPAIR_CELLS, a pattern of library cells such as HB*, repairs setup
# first and then hold with those cells taken off the don't-use list for the
# hold repair alone. The platform's list bars ASAP7's hold buffers (HB1xp67
# to HB4xp67) with every other *xp* cell, so hold repair otherwise strings
# BUFx2 cells. On closure round 13's placed engine the tree stage ended
# with 6,886 hold buffers (502 um2) without it and 2,787 HB4xp67 (284 um2)
# with HB*, at -92.1 ps of setup and +2.2 ps of hold in both.
if {[env_var_exists_and_non_empty HOLD_REPAIR_CELLS]} {
  repair_timing_helper -setup
  set hold_cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  if {[llength $hold_cells] == 0} {
    error "cts_repair: no library cell matches HOLD_REPAIR_CELLS $::env(HOLD_REPAIR_CELLS)"
  }
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
} else {
  repair_timing_helper
}
# A spare flop that the repair resized goes back to its SDFHx1
# (scripts/spare_flops.tcl).
source [file join [file dirname [info script]] spare_flops.tcl]
foreach name [spare_flops_restore [ord::get_db_block]] {
  puts "cts_repair: spare flop $name back to SDFHx1"
}
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
