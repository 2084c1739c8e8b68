# Abstract LEF and Liberty of a level, for the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl

# read_liberty.tcl uses and unsets a global named corner.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_views: load exactly one corner, not '$view_corner'"
}
set corner_names {slow SS typical TT fast FF}
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# Design and the level's own SDC
# SDC_TIMING_MODEL leaves the port drivers out, because write_timing_model
# counts the clock port's driving cell into every arc (about 25 ps).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::env(SDC_TIMING_MODEL) 1
set ::env(SDC_SCAN_FREE) 0
set routed [string match 6_* $::env(VIEW_SOURCE)]
set ::clock_tree_built [regexp {^[456]_} $::env(VIEW_SOURCE)]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # The flow's clock wire setting (scripts/cts_wires.tcl). With the
  # platform's, the slice's insertion at SS read 315.2 ps from its global
  # routes against 276.6 ps routed; with M5, 282.4 ps.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Views
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the parent.
set_clock_latency -source 0 [all_clocks]
set name ${design}_[dict get $corner_names $view_corner]
write_timing_model -library_name $name -cell_name $design $views/$name.lib
puts "Views: $views/$name.lib"

# The abstract's obstructions cover the whole die on every occupied layer,
# so that they don't depend on the routing: the bloated obstructions of the
# slice's global routes began at x = 0.528 um, and those of its routed
# database at 0.205 um, where a wire runs in the slice's margin. The parent
# then reads the same abstract from either stage.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_rect [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {format %.3f [expr {double($value) / $dbu}]}]]
  set stream [open $views/$design.lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "write_views: no obstruction section in $views/$design.lef"
  }
  set obstructions [string range $text $start $end]
  set count [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstructions $die_rect obstructions]
  if {$count == 0 || [regexp {POLYGON} $obstructions]} {
    error "write_views: obstructions of $views/$design.lef not as expected ($count rectangles)"
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream [string replace $text $start $end $obstructions]
  close $stream
  puts "Views: $views/$design.lef, $count obstruction rectangles over the die"
}
