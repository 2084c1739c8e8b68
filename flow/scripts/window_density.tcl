# Cell area and signal pins in windows along a strip of a level's layout

# A report, not a check: it prints, for windows of DENSITY_WIDTH um
# (default 80) every DENSITY_STEP um (default 20) across the die, between
# the heights in DENSITY_Y (default 2.2 and 10 um), the share of the
# window's area under standard cells, their signal and clock pins per um2
# (counted where the cell's centre lies), the cells, and the hold buffers
# among them (cells named hold<N>), then the densest window. Coordinates
# are the die's, in um. A database with no standard cell in the strip
# stops it.

set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/$stage.odb
}
read_db $database
puts "Window density at $stage: $database"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[info exists ::env(DENSITY_WIDTH)] ? $::env(DENSITY_WIDTH) : 80}]
set step [expr {[info exists ::env(DENSITY_STEP)] ? $::env(DENSITY_STEP) : 20}]
set strip [expr {[info exists ::env(DENSITY_Y)] ? $::env(DENSITY_Y) : "2.2 10"}]
if {[llength $strip] != 2 || ![string is double -strict [lindex $strip 0]] || ![string is double -strict [lindex $strip 1]]
    || [lindex $strip 1] <= [lindex $strip 0]} {
  error "window_density: DENSITY_Y '$strip' is not two heights in um, low then high"
}
foreach value [list $width $step] {
  if {![string is double -strict $value] || $value <= 0} {
    error "window_density: window width and step must be positive, not '$value'"
  }
}
set y1 [expr {round([lindex $strip 0] * $dbu)}]
set y2 [expr {round([lindex $strip 1] * $dbu)}]
set w [expr {round($width * $dbu)}]
set s [expr {round($step * $dbu)}]

set starts {}
for {set x [$die xMin]} {$x + $w <= [$die xMax]} {incr x $s} {
  lappend starts $x
}
set count [llength $starts]
if {$count == 0} {
  error "window_density: no window of $width um fits the die"
}
foreach name {area pins cells hold} {
  set totals($name) [lrepeat $count 0]
}

proc add {name index value} {
  upvar totals totals
  lset totals($name) $index [expr {[lindex $totals($name) $index] + $value}]
}

set seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
    continue
  }
  incr seen
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  set hold [string match hold* [$inst getName]]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  for {set i 0} {$i < $count} {incr i} {
    set x1 [lindex $starts $i]
    set x2 [expr {$x1 + $w}]
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    if {$dx > 0} {
      add area $i [expr {double($dx) * $dy}]
    }
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      add pins $i $pins
      add cells $i 1
      add hold $i $hold
    }
  }
}
if {$seen == 0} {
  error "window_density: no standard cell between [lindex $strip 0] and [lindex $strip 1] um"
}

set window_area [expr {double($w) * ($y2 - $y1)}]
set best -1
set best_share 0
for {set i 0} {$i < $count} {incr i} {
  set x1 [expr {double([lindex $starts $i] - [$die xMin]) / $dbu}]
  set share [expr {100.0 * [lindex $totals(area) $i] / $window_area}]
  set density [expr {[lindex $totals(pins) $i] / ($window_area / $dbu / $dbu)}]
  puts [format "window x %.1f to %.1f um, y %s to %s um: %.1f%% cell area, %.1f pins per um2, %d cells, %d hold buffers" \
    $x1 [expr {$x1 + $width}] [lindex $strip 0] [lindex $strip 1] $share $density \
    [lindex $totals(cells) $i] [lindex $totals(hold) $i]]
  if {$share > $best_share} {
    set best $i
    set best_share $share
  }
}
set x1 [expr {double([lindex $starts $best] - [$die xMin]) / $dbu}]
puts [format "densest window: x %.1f to %.1f um, %.1f%% cell area" $x1 [expr {$x1 + $width}] $best_share]
