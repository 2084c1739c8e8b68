# Cells off the slices

# Global placement leaves some cells over the slices, and repair_design puts
# its buffers along a net's straight path, which can lie over a slice too.
# The legaliser found no site within its reach for them (DPL-0036), so each
# such cell moves off the slices first. Moved to the nearest edge of the
# slice that it stood on, a cell of fab_dist that drives slice 7's read data
# from a pin register in the band's middle went into the west column, and
# its 74 fF wire to slice 7 cost 385 ps at SS (closure run 4). Moved to the
# centroid of its nets instead, a cell of fab_coll that overlapped slice 0
# by 0.2 um went 100 um into the column (run 6). So each cell takes, of the
# moves past its slice's edges and the centroid of its nets (or the moves
# past the edges of the slice under that), the one with the least wire to
# its connections.
#
# Only repeaters, spares and the lanes' port registers may stand in the
# channels. Every other cell keeps to the band and the column: moved past a
# slice's edge, u_regs' OR of the slices' meta errors went into the middle
# channel (closure round 7).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {$dbu / 2}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
# Hooks are sourced inside a procedure, so the procedures below share this
# through the global namespace.
set ::evict_slices [list \
  [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]]

proc evict_channel_cell {inst} {
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
    || [regexp {^(spare_|g_slice_port)} [$inst getName]]}]
}

# Moves into the band below the slices and the column west of them
proc evict_moves_out {cell x y gap} {
  lassign $::evict_slices x1 y1
  return [list \
    [list $x [expr {$y1 - $gap - [$cell getDY] / 2}]] \
    [list [expr {$x1 - $gap - [$cell getDX] / 2}] $y]]
}

proc evict_in_channel {x y} {
  lassign $::evict_slices x1 y1 x2 y2
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

# The slice under a point, or an empty string
# After global routing a slice counts with its rows' halo, which holds no
# site: there the repair put two buffers of a spare scan hop across slice 6
# in the 0.27 um above it, beyond the last row, and the legaliser found no
# site for them. engine/global_route.tcl sets evict_rows_halo.
set ::evict_halo_x 0
set ::evict_halo_y 0
if {[info exists ::evict_rows_halo] && $::evict_rows_halo} {
  set ::evict_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set ::evict_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
}

proc evict_macro_at {x y macros} {
  foreach box $macros {
    if {$x > [$box xMin] - $::evict_halo_x && $x < [$box xMax] + $::evict_halo_x
        && $y > [$box yMin] - $::evict_halo_y && $y < [$box yMax] + $::evict_halo_y} {
      return $box
    }
  }
  return ""
}

source [file join [file dirname [info script]] centroid.tcl]

# Moves off a slice: past each of its edges, inside the core
proc evict_moves {box cell core x y gap} {
  set moves {}
  set gap_x [expr {$gap + $::evict_halo_x}]
  set gap_y [expr {$gap + $::evict_halo_y}]
  foreach {new_x new_y} [list \
      [expr {[$box xMin] - $gap_x - [$cell getDX] / 2}] $y \
      [expr {[$box xMax] + $gap_x + [$cell getDX] / 2}] $y \
      $x [expr {[$box yMin] - $gap_y - [$cell getDY] / 2}] \
      $x [expr {[$box yMax] + $gap_y + [$cell getDY] / 2}]] {
    if {$new_x - [$cell getDX] / 2 >= [$core xMin] && $new_x + [$cell getDX] / 2 <= [$core xMax]
        && $new_y - [$cell getDY] / 2 >= [$core yMin] && $new_y + [$cell getDY] / 2 <= [$core yMax]} {
      lappend moves [list $new_x $new_y]
    }
  }
  return $moves
}

set moved 0
set to_centroid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set box [evict_macro_at $x $y $macros]
  if {$box eq ""} {
    continue
  }

  # Candidates: past the slice's edges from where the cell stands, and the
  # centroid of its connections, or past the edges of the slice under that
  set candidates [evict_moves $box $cell $core $x $y $gap]
  set pins [evict_pins $inst]
  set centroid [evict_centroid $inst]
  if {[llength $centroid]} {
    lassign $centroid cx cy
    set cx [expr {max([$core xMin] + [$cell getDX], min([$core xMax] - [$cell getDX], $cx))}]
    set cy [expr {max([$core yMin] + [$cell getDY], min([$core yMax] - [$cell getDY], $cy))}]
    set centroid_box [evict_macro_at $cx $cy $macros]
    if {$centroid_box eq ""} {
      lappend candidates [list $cx $cy centroid]
    } else {
      lappend candidates {*}[evict_moves $centroid_box $cell $core $cx $cy $gap]
    }
  }

  if {![evict_channel_cell $inst]} {
    set kept {}
    foreach candidate $candidates {
      if {![evict_in_channel {*}[lrange $candidate 0 1]]} {
        lappend kept $candidate
      }
    }
    set candidates $kept
    lappend candidates {*}[evict_moves_out $cell $x $y $gap]
    if {[llength $centroid]} {
      lappend candidates {*}[evict_moves_out $cell $cx $cy $gap]
    }
  }

  # The cheapest in wire to the cell's connections, or the nearest without any
  set best ""
  foreach candidate $candidates {
    lassign $candidate new_x new_y
    if {[llength $pins]} {
      set cost [evict_cost $pins $new_x $new_y]
    } else {
      set cost [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best new_x new_y kind
  $inst setLocation [expr {$new_x - [$cell getDX] / 2}] [expr {$new_y - [$cell getDY] / 2}]
  incr moved
  if {$kind eq "centroid"} {
    incr to_centroid
  }
}
puts "Engine slices: $moved cells moved off the slices, $to_centroid of them to the centroid of their nets"
global_connect
