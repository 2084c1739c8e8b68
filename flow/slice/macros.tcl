# Slice SRAMs: source buffer on the west edge, destination buffer on the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs of one buffer, ordered by name so the low half comes first
proc buffer_srams {buffer} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "*${buffer}/*" [$inst getName]]} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 2} {
    error "macros: $buffer holds [llength $srams] fakeregfile_128x64, expected 2"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
}

# The fakeregfile has every pin on its left edge. The source SRAMs are
# mirrored (MY) so their pins face east into the logic, and the destination
# SRAMs stay in R0 with their pins facing west. Each pair is stacked at
# mid-height, so the corners below it stay free for the lane registers.
proc place_stack {srams x orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
  set stack [expr {[llength $srams] * 0.27 * ceil($height / 0.27)}]
  set y [expr {(double([$core yMin]) + [$core yMax]) / 2 / $dbu - $stack / 2}]
  set y [expr {0.27 * round($y / 0.27)}]
  foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + 0.27 * ceil($height / 0.27)}]
  }
}

set source_srams [buffer_srams u_src_buf]
set destination_srams [buffer_srams u_dst_buf]
set sram_width [expr {double([[[lindex $source_srams 0] getMaster] getWidth]) / $dbu}]

place_stack $source_srams [expr {double([$core xMin]) / $dbu}] MY
place_stack $destination_srams [expr {double([$core xMax]) / $dbu - $sram_width}] R0

foreach sram [concat $source_srams $destination_srams] {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts [format "Slice SRAM %s %s at %.3f %.3f" [$sram getName] [$sram getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
