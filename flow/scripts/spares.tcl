# Spare clusters on a grid over the core

# Each cluster is a row of mixed gates, two scan flops and one tie cell. The
# cells sit FIRM on legal sites, so detailed placement moves the logic around
# them. Gates and ties are dont_touch. The flops stay free because a
# dont_touch flop stops the clock tree builder, and they join the chains and
# the tree like any other flop.

# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set ::block [ord::get_db_block]
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]

set spare_gates {
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R INVx4_ASAP7_75t_R
  BUFx4_ASAP7_75t_R AO22x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
set pitch_limit $::env(SPARE_PITCH)
# Share of the cell area at global placement that the spares take. Buffers
# from the tree, hold and timing repair come later and count too.
set area_share [expr {[info exists ::env(SPARE_AREA_SHARE)] ? $::env(SPARE_AREA_SHARE) : 0.021}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Standard-cell area before spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Grid
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / $pitch_limit))}]
set rows [expr {int(ceil($core_height / $pitch_limit))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]

# Obstacles by row: fixed cells
# Placement blockages are no obstacle, because the engine's channels are
# blocked only until resizing (engine/open_channels.tcl) and their
# repeaters and pipeline registers need spares too.
set ::obstacles {}
set ::macros {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Obstacles bucketed by row
set ::row_height [[lindex [$block getRows] 0] getSite]
set ::row_height [$::row_height getHeight]
set ::row_base [$core yMin]
set ::buckets [dict create]
proc add_obstacle {box} {
  lassign $box x0 y0 x1 y1
  set first [expr {($y0 - $::row_base) / $::row_height}]
  set last [expr {($y1 - 1 - $::row_base) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::buckets $index $box
  }
}
foreach box $::obstacles {
  add_obstacle $box
}

proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Free run of sites near a point, within 20 um in x and in y
# A cluster keeps to the nearest row that has room. A point over a macro
# takes the nearest run in any direction instead, so that the points near a
# slice's corner spread over both channels that meet there.
proc find_site {cx cy width} {
  set reach [expr {20 * $::dbu}]
  set nearest 0
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      set nearest 1
    }
  }
  set candidates {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box dy] / 2) - $cy)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $row]
    }
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate row_distance row
    if {[llength $best] && (!$nearest || $row_distance >= $best_distance)} {
      break
    }
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::row_base) / $::row_height}]
    set row_obstacles [expr {[dict exists $::buckets $index] ? [dict get $::buckets $index] : {}}]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set low [expr {$origin + int(ceil(double([$box xMin] - $origin) / $site_width)) * $site_width}]
    set high [expr {[$box xMax] - $width}]
    set wanted [expr {$cx - $width / 2}]
    set start [expr {$origin + int(round(double($wanted - $origin) / $site_width)) * $site_width}]
    set start [expr {min(max($start, $low), $high)}]
    set start [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
    if {$high < $low || abs($start - $wanted) > $reach} {
      continue
    }
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $step * $site_width}]
        if {$x < $low || $x > $high} {
          continue
        }
        if {![overlaps $row_obstacles $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
          set distance [expr {hypot($x - $wanted, $row_distance)}]
          if {![llength $best] || $distance < $best_distance} {
            set best [list $x [$box yMin] [$row getOrient]]
            set best_distance $distance
          }
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# Grid points with a free site within 20 um. Those far inside a macro get
# no cluster.
set smallest [master_of $spare_flop]
set points {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {[$core xMin] + int(($column + 0.5) * $pitch_x * $dbu)}]
    set cy [expr {[$core yMin] + int(($row_index + 0.5) * $pitch_y * $dbu)}]
    if {[find_site $cx $cy [$smallest getWidth]] ne ""} {
      lappend points [list spare_r${row_index}c${column} $cx $cy]
    }
  }
}

# Gate sets per cluster, enough for the area share
set set_area 0.0
foreach name $spare_gates {
  set set_area [expr {$set_area + [master_area [master_of $name]]}]
}
set fixed_area [expr {2 * [master_area [master_of $spare_flop]] + [master_area [master_of $spare_tie]]}]
set clusters [llength $points]
set needed [expr {$area_share * $cell_area / $clusters - $fixed_area}]
set gate_sets [expr {max(1, int(ceil($needed / $set_area)))}]
puts "Spares: $clusters clusters on a $columns x $rows grid at [format %.1f $pitch_x] x [format %.1f $pitch_y] um,\
  $gate_sets gate sets each, cell area [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2"

# Cluster contents in order along the row
set cluster_masters {}
for {set copy 0} {$copy < $gate_sets} {incr copy} {
  foreach name $spare_gates {
    lappend cluster_masters [list gate$copy [master_of $name]]
  }
}
lappend cluster_masters [list flop0 [master_of $spare_flop]] [list flop1 [master_of $spare_flop]]
lappend cluster_masters [list tielo [master_of $spare_tie]]
set cluster_width 0
foreach entry $cluster_masters {
  incr cluster_width [[lindex $entry 1] getWidth]
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# Each cluster's flops take scan_en from the nearest leaf of its tree
set ::leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_0_* [$inst getName]]} {
    lappend ::leaves [concat [$inst getLocation] [list [[$inst findITerm Y] getNet]]]
  }
}
if {![llength $::leaves]} {
  error "spares: scan_en has no buffer tree"
}
proc nearest_leaf {cx cy} {
  set best ""
  foreach leaf $::leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set placed 0
set untouched {}
# Detailed placement's padding, in sites on each side of every cell. The
# spares are FIRM, so their runs leave that room themselves, or the
# placer's padding check fails on them (DPL-0011). A run also keeps a
# padding's width from its neighbours, such as taps, which are padded too.
set ::pad 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set ::pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
}

# Cells of a cluster in runs of sites near its point. A cluster that no row
# can hold whole, as in the engine's narrow column, goes in shorter runs.
proc place_runs {cx cy masters} {
  for {set runs 1} {$runs <= [llength $masters]} {set runs [expr {$runs * 2}]} {
    set size [expr {int(ceil(double([llength $masters]) / $runs))}]
    set sites {}
    set found 1
    for {set first 0} {$first < [llength $masters]} {incr first $size} {
      set run [lrange $masters $first [expr {$first + $size - 1}]]
      set width [expr {2 * $::pad}]
      foreach entry $run {
        incr width [expr {[[lindex $entry 1] getWidth] + 2 * $::pad}]
      }
      set site [find_site $cx $cy $width]
      if {$site eq ""} {
        set found 0
        break
      }
      lassign $site x y orient
      set box [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
      lappend ::obstacles $box
      add_obstacle $box
      lappend sites [list $run $x $y $orient]
    }
    if {$found} {
      return $sites
    }
  }
  return {}
}

foreach point $points {
  lassign $point prefix cx cy
  set runs [place_runs $cx $cy $cluster_masters]
  if {$runs eq ""} {
    puts "Spares: no room for $prefix within 20 um"
    continue
  }
  set scan_enable [nearest_leaf {*}[lrange [lindex $runs 0] 1 2]]

  set low [odb::dbNet_create $block ${prefix}_low]
  set gate_index 0
  foreach run $runs {
    lassign $run entries x y orient
    set x [expr {$x + $::pad}]
    foreach entry $entries {
      lassign $entry role master
      if {[string match gate* $role]} {
        set name ${prefix}_[string tolower [lindex [split [$master getName] _] 0]]_$gate_index
        incr gate_index
      } else {
        set name ${prefix}_$role
      }
      set inst [odb::dbInst_create $block $master $name]
      set x [expr {$x + $::pad}]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth] + $::pad}]
      switch -glob $role {
        tielo {
          [$inst findITerm L] connect $low
          lappend untouched $inst
        }
        flop* {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          # SI and QN are joined when the chains are stitched
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          lappend untouched $inst
        }
      }
    }
  }
  lappend untouched $low
  incr placed
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "Spares: $placed clusters placed"
