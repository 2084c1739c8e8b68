# Metal-only respin of the routed slice, built from its spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/m1_vias.tcl

set started [clock seconds]
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set changes $::env(ECO_CHANGES)

# Instances by register name
# Flops keep the name of their RTL register with the mapper's suffix
# ($_DFFE_PP_ and the like) and escaped brackets, so the lookup strips both.
set ::registers [dict create]
set ::spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_r\d+c\d+)_} $name -> cluster]} {
    lappend ::spares [list $inst $cluster]
    continue
  }
  if {[string match *DF* [[$inst getMaster] getName]]} {
    dict set ::registers [string map {\\ ""} [regsub {\$_[A-Z0-9_]+$} $name ""]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "slice_eco: no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "slice_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Spare functions
# A gate serves a function with the inputs listed, the others staying on the
# cluster's tie. AO22 and AOI22 with B1 and B2 tied low are AND2 and NAND2.
set ::forms {
  and2 {AND2x2_ASAP7_75t_R {A B} AO22x1_ASAP7_75t_R {A1 A2}}
  nand2 {NAND2x1_ASAP7_75t_R {A B} AOI22x1_ASAP7_75t_R {A1 A2}}
  nor2 {NOR2x1_ASAP7_75t_R {A B}}
  inv {INVx4_ASAP7_75t_R {A}}
  flop {SDFHx1_ASAP7_75t_L {D}}
}
set ::used {}
set ::avoided $::env(ECO_AVOID_SPARES)

proc is_free {inst cluster} {
  set low "${cluster}_low"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[[$inst getMaster] getName] ne $::spare_flop && $net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || [$net getName] ne $low} {
        return 0
      }
    }
  }
  return 1
}
set ::spare_flop SDFHx1_ASAP7_75t_L

# Nearest free spare serving a function; a spare flop must already be on
# the clock tree
proc take {function point} {
  set best {}
  set forms [dict get $::forms $function]
  foreach entry $::spares {
    lassign $entry inst cluster
    set master [[$inst getMaster] getName]
    if {![dict exists $forms $master] || $inst in $::used || [$inst getName] in $::avoided
        || ![is_free $inst $cluster]} {
      continue
    }
    if {$function eq "flop" && [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $cluster [dict get $forms $master]]
    }
  }
  if {$best eq ""} {
    error "slice_eco: no free spare for $function"
  }
  lappend ::used [lindex $best 1]
  return [lrange $best 1 end]
}

# Connections
# Spare gates, their tie nets and kept ties are dont_touch, which odb
# enforces on every connect, so the mark is lifted for the edit and put back.
set ::touched [dict create]
set ::lost [dict create]
set ::gained [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  touch $old
  if {$old ne "NULL"} {
    set box [$iterm getBBox]
    dict lappend ::lost [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
    dict set ::gained [$net getName] 1
  }
  foreach object $marks {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# Gate from a spare: function, input nets in order, output net
proc build {change function point inputs output} {
  lassign [take $function $point] inst cluster pins
  foreach pin [lrange $pins 0 [llength $inputs]-1] net $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  if {$output ne ""} {
    reconnect [$inst findITerm Y] $output
  }
  dict lappend ::report $change "[$inst getName] ([[$inst getMaster] getName]) $function"
  return $inst
}
set ::report [dict create]

# Uniform code
# Bit 27 of each metadata word reaches lane_data through an AND with
# meta_taken whose other input is a tie in meta_enc. That input now takes
# the NOR of the word's count bits, the AND of their QN outputs. Synthesis
# may fold the AND into the gate that drives lane_data, whose tied input is
# then taken.
if {"uniform_code" in $changes} {
  foreach word {0 1 2 3} {
    set bit [expr {32 * $word + 27}]
    set lane [register "u_dst_buf/lane_data\[$bit\]"]
    set mux [[driver [[$lane findITerm D] getNet]] getInst]
    set target ""
    foreach input [$mux getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set gate [driver [$input getNet]]
      if {$gate eq "NULL"} {
        continue
      }
      if {[string match TIELO* [[[$gate getInst] getMaster] getName]]} {
        set target $input
        set tie $gate
        continue
      }
      foreach pin [[$gate getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set source [driver [$pin getNet]]
          if {$source ne "NULL" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
            set target $pin
            set tie $source
          }
        }
      }
    }
    if {$target eq ""} {
      error "slice_eco: lane_data\[$bit\] has no tied input"
    }

    set counts {}
    set points [list [centre [$target getInst]]]
    foreach offset {24 25 26} {
      set flop [register "u_meta_enc/beat_data\[[expr {32 * $word + $offset}]\]"]
      lappend counts [output_net $flop QN]
      lappend points [centre $flop]
    }
    set point [centroid $points]
    set low_pair [new_net eco_uniform_code${word}_low_pair]
    set code [new_net eco_uniform_code${word}]
    set first [build uniform_code and2 $point [lrange $counts 0 1] $low_pair]
    build uniform_code and2 [centre $first] [list $low_pair [lindex $counts 2]] $code
    set tie_net [$target getNet]
    reconnect $target $code
    puts "slice_eco: word $word code into [[$target getInst] getName]/[[$target getMTerm] getName],\
      [[$tie getInst] getName] left alone on [$tie_net getName]"
  }
}

# Sticky pointer error
# D = reset_n and (ptr_range_err or (Q and not clear)). The spare flop has
# only QN, so an inverter gives Q, which also drives the port in place of the
# kept tie.
if {"ptr_err" in $changes} {
  set error_flop [register u_fmask_dec/ptr_range_err]
  set clear_flop [register u_tile_ctl/clear]
  set port [[$block findBTerm stat_ptr_err] getNet]
  set tie [driver $port]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "slice_eco: stat_ptr_err is not driven by a tie"
  }
  set port_box [[$block findBTerm stat_ptr_err] getBBox]
  set point [centroid [list [centre $error_flop] [centre $clear_flop] \
    [list [$port_box xMin] [$port_box yMin]]]]
  set sticky [build ptr_err flop $point {} {}]
  set sticky_point [centre $sticky]

  # reset_n of the slice's logic is its register's QN inverted, so QN is
  # high in reset. Every net of the buffer tree, of either sense, can
  # serve. Rerouting a net moves the vias onto its pins, so a net of few
  # pins near the flop is taken.
  set reset_flop [register reset_n]
  set high_in_reset [dict create [[output_net $reset_flop QN] getName] 1]
  set queue [list [output_net $reset_flop QN]]
  set reset ""
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [centre [[driver $net] getInst]] x y
    set cost [expr {5000 * [llength [$net getITerms]] + abs($x - [lindex $sticky_point 0]) \
      + abs($y - [lindex $sticky_point 1])}]
    if {$reset eq "" || $cost < $lowest} {
      set reset $net
      set lowest $cost
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $master]} {
        continue
      }
      set next [output_net [$iterm getInst] Y]
      if {![dict exists $high_in_reset [$next getName]]} {
        set high [dict get $high_in_reset [$net getName]]
        dict set high_in_reset [$next getName] [expr {[string match INV* $master] ? !$high : $high}]
        lappend queue $next
      }
    }
  }
  set reset_high [dict get $high_in_reset [$reset getName]]

  set held [new_net eco_ptr_err_held]
  set next [new_net eco_ptr_err_next]
  set data [new_net eco_ptr_err_d]
  set tie_net [new_net eco_ptr_err_tie]
  reconnect $tie $tie_net
  build ptr_err inv $sticky_point [list [output_net $sticky QN]] $port
  build ptr_err nand2 $sticky_point [list $port [output_net $clear_flop QN]] $held
  if {$reset_high} {
    # D = NOR(reset, AND(not ptr_range_err, NAND(Q, not clear)))
    build ptr_err and2 $sticky_point [list [output_net $error_flop QN] $held] $next
    build ptr_err nor2 $sticky_point [list $reset $next] $data
  } else {
    build ptr_err nand2 $sticky_point [list [output_net $error_flop QN] $held] $next
    build ptr_err and2 $sticky_point [list $reset $next] $data
  }
  reconnect [$sticky findITerm D] $data
  puts "slice_eco: sticky bit in [$sticky getName], reset from [$reset getName]\
    ([expr {$reset_high ? "high" : "low"}] in reset), [[$tie getInst] getName] left alone on [$tie_net getName]"
}

dict for {change gates} $::report {
  foreach gate $gates {
    puts "slice_eco: $change $gate"
  }
}

# Netlist of the respin
# The splice step (slice_eco_splice.tcl) later reads this database and adds
# the new wires. The vias onto M1 pins of the touched nets are listed first,
# to be compared with the new wires.
set file [open $::env(RESULTS_DIR)/6_0_eco_m1_vias_base.txt w]
foreach net [dict values $::touched] {
  foreach via [m1_vias $net] {
    puts $file "[$net getName] $via"
  }
}
close $file

# Nets that only lose pins keep their wires, less the branches to those
# pins (trimmed by hold_nets.py), so that their other vias stay where they
# are. Every other touched net is routed again. A tie that no longer
# drives anything keeps a net of its own, so that the netlist still holds
# it, and such a net of one pin keeps no wire.
set routed {}
set trimmed {}
foreach name [lsort [dict keys $::touched]] {
  set net [dict get $::touched $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ([dict exists $::gained $name] || ![dict exists $::lost $name])} {
    lappend routed $name
  } elseif {$pins > 1} {
    lappend trimmed $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slice_eco: [llength $routed] nets to route: $routed"
puts "slice_eco: [llength $trimmed] nets to trim: $trimmed"

# Trimmed nets: the base's vias onto the pins that they lose, and the
# shapes of the pins that they keep, on which their wires may end
set file [open $::env(RESULTS_DIR)/6_0_eco_trim.txt w]
foreach name $trimmed {
  set net [dict get $::touched $name]
  foreach via [m1_vias $net] {
    lassign $via x y
    foreach box [dict get $::lost $name] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        puts $file "lost $name $x $y"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $file "pin $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file

write_db $::env(RESULTS_DIR)/6_0_eco_netlist.odb
set file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $file [join $routed \n]
close $file

# Scratch copy for routing
# Detailed routing visits the whole block however few nets it routes: on
# the full slice its first iteration took 4.5 minutes and 6 GB of memory
# for each tenth of the die on two threads, and its memory kept growing.
# The scratch copy keeps only the cells and wires near the touched nets,
# and slice_eco_route.tcl routes them in it with every other wire held.
set window {}
foreach net [dict values $::touched] {
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $window]} {
      set window $corners
    }
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
}
set margin [expr {int($::env(ECO_WINDOW_MARGIN) * [$block getDbUnitsPerMicron])}]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "slice_eco: routing window $window"

proc outside {box} {
  lassign $::window x0 y0 x1 y1
  return [expr {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1}]
}

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[outside [$inst getBBox]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $::touched [$net getName]]} {
    continue
  }
  set near [llength [$net getITerms]]
  foreach guide [$net getGuides] {
    if {![outside [$guide getBox]]} {
      set near 1
      break
    }
  }
  if {!$near} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "slice_eco: scratch copy without $removed_cells cells and $removed_nets nets"

write_def $::env(RESULTS_DIR)/6_0_eco_window.def
puts "slice_eco: [llength $::used] spares used, [dict size $::touched] nets touched,\
  [expr {[clock seconds] - $started}] s"
