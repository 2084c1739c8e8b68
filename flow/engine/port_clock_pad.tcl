# Engine: clock pads for port registers on the routed database
#
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period (45.45 ps) of the mean over those registers, at each
# corner. On closure round 5's routed engine 132 of 3,538 missed at SS, led
# by u_desc_queue's entries in the column at 505.4 ps against a mean of
# 581.9 ps. The tree builder ignores set_clock_latency on pins, so each
# register more than PORT_PAD_TARGET early gets buffers on its clock pin, a
# round at a time, shared by the registers of one leaf. Late registers move
# to an earlier leaf nearby (port_pad_move_late).
#
# Port registers are taken as sign-off's functional mode sees them, with
# scan_en held at 0: the registers at the end of a path from an input other
# than a clock, and at the start of a path to an output.

proc port_pad_registers {} {
  set scan_en [get_ports -quiet scan_en]
  if {$scan_en ne ""} {
    set_case_analysis 0 $scan_en
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set pins [dict create]
  foreach {option points} [list -from $inputs -to [all_outputs]] {
    set paths [find_timing_paths $option $points -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      if {$option eq "-from"} {
        set pin [get_property $path endpoint]
      } else {
        set pin [get_property $path startpoint]
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock]} {
        continue
      }
      foreach pin_of [get_pins -quiet -of_objects $inst] {
        if {[dict exists $clock_pins [get_full_name $pin_of]]} {
          dict set pins [get_full_name $pin_of] 1
        }
      }
    }
  }
  if {$scan_en ne ""} {
    unset_case_analysis $scan_en
  }
  return [dict keys $pins]
}

# Arrival of each port register's clock pin at the slow corner, by clock
proc port_pad_arrivals {pins} {
  set arrivals [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    dict set arrivals [get_full_name [lindex $clocks 0]] $name $arrival
  }
  return $arrivals
}

proc port_pad_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc port_pad_summary {arrivals limit log label} {
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set mean [port_pad_mean $values]
    set over 0
    set worst 0.0
    foreach value $values {
      set off [expr {abs($value - $mean)}]
      if {$off > $limit} {
        incr over
      }
      set worst [expr {max($worst, $off)}]
    }
    set line [format "%s: %s, %d port registers, mean %.1f ps, worst %.1f ps from it, %d beyond %.2f ps" \
      $label $clock [llength $values] $mean $worst $over $limit]
    puts "port_clock_pad: $line"
    puts $log $line
  }
  flush $log
}

proc port_pad {log} {
  set limit $::env(PORT_SKEW_LIMIT)
  set target $::env(PORT_PAD_TARGET)
  set cell $::env(PORT_PAD_CELL)
  set pins [port_pad_registers]
  set arrivals [port_pad_arrivals $pins]
  port_pad_summary $arrivals $limit $log "before padding"
  set means [dict create]
  dict for {clock clock_pins} $arrivals {
    set values [dict values $clock_pins]
    dict set means $clock [port_pad_mean $values]
  }
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    # Early registers by the net that clocks them
    set early [dict create]
    dict for {clock clock_pins} $arrivals {
      set mean [dict get $means $clock]
      dict for {name arrival} $clock_pins {
        if {$arrival < $mean - $target} {
          set pin [get_pins $name]
          set net [get_nets -of_objects $pin]
          dict lappend early [get_full_name $net] $pin
        }
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net loads} $early {
      # At the first load, so that the legaliser finds it a site nearby
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name port_clock_pad_$padded -net_name port_clock_pad_net_$padded
      puts $log [format "pad port_clock_pad_%d on %s, %d loads" $padded $net [llength $loads]]
      incr padded
    }
    set arrivals [port_pad_arrivals $pins]
    port_pad_summary $arrivals $limit $log "after round $round ($padded buffers)"
  }
  set moved [port_pad_move_late $arrivals $means $target $log]
  if {$moved > 0} {
    set arrivals [port_pad_arrivals $pins]
    port_pad_summary $arrivals $limit $log "after $moved late registers moved"
  }
  dict for {clock clock_pins} $arrivals {
    set mean [port_pad_mean [dict values $clock_pins]]
    dict for {name arrival} $clock_pins {
      if {abs($arrival - $mean) > $limit} {
        puts $log [format "beyond the limit: %s at %.1f ps, mean %.1f ps" $name $arrival $mean]
      }
    }
  }
  flush $log
  return $padded
}

# What clocks a clock net: root for a net that only buffers lead to from
# the clock port, else the enables of the clock gate behind it. The tree's
# split copies of one gate share their enables, so a register can move
# between them.
proc port_pad_gate {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enables {}
      foreach pin {ENA SE} {
        set enable [[$inst findITerm $pin] getNet]
        lappend enables [expr {$enable eq "NULL" ? "" : [$enable getName]}]
      }
      return "gate $enables"
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers later than PORT_PAD_LATE move to the nearest leaf of the same
# clock gate whose registers arrive within half the target of the mean,
# each leaf taking at most four. Buffers can only delay a clock, so this is
# the one way to bring them in.
proc port_pad_move_late {arrivals means target log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {40.0 * $dbu}]
  set moved 0
  dict for {clock clock_pins} $arrivals {
    set mean [dict get $means $clock]
    set late {}
    dict for {name arrival} $clock_pins {
      if {$arrival > $mean + $::env(PORT_PAD_LATE)} {
        lappend late $name
      }
    }
    if {[llength $late] == 0} {
      continue
    }
    # Leaves near the mean, with one register's place on each
    set leaves {}
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival - $mean) > $target / 2} {
        continue
      }
      set pin_clocks [get_property $pin clocks]
      if {[llength $pin_clocks] != 1 || [get_full_name [lindex $pin_clocks 0]] ne $clock} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      lappend leaves [concat [$inst getLocation] [list $net]]
    }
    set gates [dict create]
    set taken [dict create]
    foreach name $late {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set old [$iterm getNet]
      set gate [port_pad_gate $old]
      lassign [$inst getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf lx ly net
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance > $reach || $net eq $old || ($best ne "" && $distance >= $best_distance)
            || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4)} {
          continue
        }
        if {![dict exists $gates [$net getName]]} {
          dict set gates [$net getName] [port_pad_gate $net]
        }
        if {$gate eq "" || [dict get $gates [$net getName]] ne $gate} {
          continue
        }
        set best $net
        set best_distance $distance
      }
      if {$best eq ""} {
        puts $log "late register $name: no leaf of gate $gate within reach"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict incr taken [$best getName]
      puts $log [format "late register %s from %s to %s, %.1f um away" $name [$old getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
      incr moved
    }
  }
  return $moved
}
