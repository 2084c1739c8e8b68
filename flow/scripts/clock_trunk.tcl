# Clock trunk to hardened blocks, apart from the register tree

# CLOCK_TRUNK_MASTER names the hardened block (the slice) whose clk pins get
# a trunk of their own. With the slices on the tree builder's tree, it
# delayed the engine's registers to the slices' insertion (about 320 ps in
# their Liberty) through chains of up to 13 buffers behind the clock gates.
# The gates then stood 650 ps before their registers, and the enables from
# those registers missed the gating check by up to 340 ps.
#
# So the flow builds the tree in three parts:
# - ahead of the tree builder (CLOCK_TRUNK_PHASE detach), the blocks' clk
#   pins leave the clock net, and the builder clocks only the registers and
#   gates, with no insertion delay taken from the gates;
# - after it (phase build), a trunk from the clock port to the blocks' pins,
#   bisected along the wider spread of its sinks, with a buffer at the
#   centroid of each group, which the floorplan's channels hold;
# - then (phase align) buffers ahead of whichever is early, the trunk's root
#   or the register tree's, until the registers' mean arrival matches the
#   blocks' pins plus the insertion that the blocks' Liberty gives.

set ::trunk_cell BUFx12f_ASAP7_75t_L
set ::trunk_delay_cell BUFx4f_ASAP7_75t_L
set ::trunk_rounds 6

proc trunk_blocks {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_TRUNK_MASTER)} {
      lappend blocks $inst
    }
  }
  if {[llength $blocks] == 0} {
    error "clock_trunk: no instance of $::env(CLOCK_TRUNK_MASTER)"
  }
  return $blocks
}

proc trunk_port_net {} {
  set bterm [[ord::get_db_block] findBTerm $::env(CLOCK_TRUNK_PORT)]
  if {$bterm eq "NULL"} {
    error "clock_trunk: no port $::env(CLOCK_TRUNK_PORT)"
  }
  return [$bterm getNet]
}

proc trunk_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer at the centroid of its sinks, then its two halves below it
proc trunk_group {sinks input_net name} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [trunk_pin_center $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend xs $x
    lappend ys $y
  }
  set count [llength $sinks]
  set cx [expr {int($sum_x / $count)}]
  set cy [expr {int($sum_y / $count)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$cx - [[$buffer getMaster] getWidth] / 2}] $cy
  $buffer setPlacementStatus PLACED
  puts [format "Clock trunk: %s at (%.1f, %.1f) um for %d pins" $name \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $count]
  if {$count <= 2} {
    foreach sink $sinks {
      $sink connect $output
    }
    return
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [trunk_pin_center $sink] $index]}]]
  set half [expr {$count / 2}]
  trunk_group [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}] $output ${name}0
  trunk_group [lmap entry [lrange $ordered $half end] {lindex $entry 0}] $output ${name}1
}

# Insertion of the block's clk pin at the slow corner, from its Liberty
proc trunk_insertion {} {
  foreach file $::env(SLOW_MACRO_LIBS) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell \\(\"?$::env(CLOCK_TRUNK_MASTER)\"?\\)" $text]} {
      continue
    }
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      return $value
    }
    error "clock_trunk: $file gives no max_clock_tree_path for $::env(CLOCK_TRUNK_MASTER)"
  }
  error "clock_trunk: no slow Liberty of $::env(CLOCK_TRUNK_MASTER) in SLOW_MACRO_LIBS"
}

# Mean arrival at the blocks' clk pins, and at the registers outside them
proc trunk_means {} {
  set pins_sum 0.0
  set pins 0
  foreach inst [trunk_blocks] {
    set arrival [get_property [get_pins [$inst getName]/$::env(CLOCK_TRUNK_PIN)] arrival_max_rise]
    set pins_sum [expr {$pins_sum + $arrival}]
    incr pins
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TRUNK_CLOCK)] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq $::env(CLOCK_TRUNK_MASTER)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list [expr {$pins_sum / $pins}] [expr {$sum / $count}] $count]
}

set phase $::env(CLOCK_TRUNK_PHASE)
if {$phase eq "detach"} {
  set detached 0
  foreach inst [trunk_blocks] {
    [$inst findITerm $::env(CLOCK_TRUNK_PIN)] disconnect
    incr detached
  }
  puts "Clock trunk: $detached $::env(CLOCK_TRUNK_MASTER) clock pins detached ahead of the tree"
} elseif {$phase eq "build"} {
  set sinks [lmap inst [trunk_blocks] {$inst findITerm $::env(CLOCK_TRUNK_PIN)}]
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      error "clock_trunk: [[$sink getInst] getName] is still on net [[$sink getNet] getName]"
    }
  }
  set port_net [trunk_port_net]
  # The root stands at the port, the groups below it.
  set bterm [[ord::get_db_block] findBTerm $::env(CLOCK_TRUNK_PORT)]
  set box [$bterm getBBox]
  set root [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_cell] clock_trunk_root]
  set root_net [odb::dbNet_create [ord::get_db_block] clock_trunk_root_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2000}]
  $root setPlacementStatus PLACED
  trunk_group $sinks $root_net clock_trunk_
  global_connect
} elseif {$phase eq "align"} {
  set insertion [trunk_insertion]
  set step 0.0
  set added 0
  for {set round 0} {$round < $::trunk_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [trunk_means] pins_mean registers_mean count
    set blocks_mean [expr {$pins_mean + $insertion}]
    set gap [expr {$registers_mean - $blocks_mean}]
    puts [format "Clock trunk, round %d: pins %.1f ps, blocks' registers %.1f ps with %.1f ps of insertion,\
      %d registers %.1f ps, gap %.1f ps" $round $pins_mean $blocks_mean $insertion $count $registers_mean $gap]
    if {$round == 1} {
      set step [expr {abs($first_gap - $gap)}]
      if {$step <= 1.0} {
        error "clock_trunk: a buffer at the root moved the arrivals by [format %.1f $step] ps"
      }
      puts [format "Clock trunk: one %s at a root adds %.1f ps" $::trunk_delay_cell $step]
    }
    if {$round > 0 && abs($gap) < $step / 2} {
      break
    }
    if {$round == 0} {
      set buffers 1
      set first_gap $gap
    } else {
      set buffers [expr {int(floor(abs($gap) / $step + 0.5))}]
    }
    # Buffers go ahead of the early side: the trunk's root, or every other
    # load of the port's net
    set port_net [trunk_port_net]
    for {set count_added 0} {$count_added < $buffers} {incr count_added} {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set is_trunk [expr {[[$iterm getInst] getName] eq "clock_trunk_root" || [string match clock_trunk_delay_trunk_* [[$iterm getInst] getName]]}]
        if {($gap > 0) == $is_trunk} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {[llength $loads] == 0} {
        error "clock_trunk: no load to delay on $::env(CLOCK_TRUNK_PORT)"
      }
      set side [expr {$gap > 0 ? "trunk" : "registers"}]
      insert_buffer -buffer_cell $::trunk_delay_cell -load_pins $loads \
        -buffer_name clock_trunk_delay_${side}_$added -net_name clock_trunk_delay_net_$added
      incr added
    }
  }
  puts "Clock trunk: $added delay buffers"
} else {
  error "clock_trunk: unknown phase '$phase'"
}
