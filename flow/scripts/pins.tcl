# Pin rows along the die edges

# Bits of a port by name: a single bit as named, or every bit of a bus,
# most significant first.
proc port_bits {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach port [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$port getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$port getName]]
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Places pins in the order given along one die edge between two
# coordinates in um, spread evenly over the layer's routing tracks.
# Bottom and top rows run west to east, left and right rows south to north.
# keep_out lists {low high} ranges in um along the edge that no pin shape
# may touch.
proc place_pin_row {pins edge layer_name from to {keep_out {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]

  if {$edge eq "bottom" || $edge eq "top"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set half_width [expr {[$layer getWidth] / 2}]
  set usable {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach range $keep_out {
      lassign $range range_low range_high
      if {$track + $half_width > round($range_low * $dbu) && $track - $half_width < round($range_high * $dbu)} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend usable $track
    }
  }

  set count [llength $pins]
  set available [llength $usable]
  if {$count < 2 || $available < 2 * $count} {
    error "pins: $count pins need [expr {2 * $count}] $layer_name tracks on the $edge edge, $available available"
  }

  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * double([$layer getPitch]) / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {round(double($index) * ($available - 1) / ($count - 1))}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      bottom {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      top {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      left {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
      right {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
    }
    if {$edge eq "bottom" || $edge eq "top"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Fails on any port that no row has placed.
proc check_all_pins_placed {} {
  set unplaced {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE" || [$port getFirstPinPlacementStatus] eq "UNPLACED"} {
      lappend unplaced [$port getName]
    }
  }
  if {$unplaced ne {}} {
    error "pins: [llength $unplaced] ports not placed, first [lrange $unplaced 0 9]"
  }
}
