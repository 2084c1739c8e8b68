# Floorplan and scan targets of a level, on its database at one stage

source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] pins.tcl]

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/$stage.odb
}
read_db $database
puts "Checking $level at $stage: $database"

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report_check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Net that drives a net through any chain of non-inverting buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
# At the floorplan the slice's standard cells are projected to routing by
# the plan's growth factor, since the outline is sized for the routed
# utilization. After global routing the actual figure is held to the target.
set used 0.0
set used_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set used_macros [expr {$used_macros + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set detail [format "%.1f%% (%.1f of %.1f um2, core %.3f x %.3f um)" $utilization $used $core_area \
  [um [$core dx]] [um [$core dy]]]
set target [expr {100.0 * $::plan(slice_utilization)}]
if {$level eq "slice" && $stage eq "2_floorplan"} {
  set projected [expr {100.0 * (($used - $used_macros) * $::plan(slice_growth) + $used_macros) / $core_area}]
  report_check utilization [expr {abs($projected - $target) <= 2.0}] \
    [format "%.1f%% projected at routing (cells times %.2f), now %s, target %.0f%% +-2" \
      $projected $::plan(slice_growth) $detail $target]
} elseif {$level eq "slice" && ($stage eq "5_1_grt" || $stage eq "6_final")} {
  report_check utilization [expr {abs($utilization - $target) <= 2.0}] "$detail, target $target% +-2"
} else {
  puts "INFO utilization: $detail"
}

# Keep-outs and channels
if {$level eq "slice"} {
  set halo 2.0
  set intruders 0
  # Only legal cells count. At the floorplan tie cells sit on their loads'
  # pins inside the SRAMs, and global placement spreads cells over the
  # halos, which the rows cut there keep clear once the cells are legalised.
  set unsettled [expr {$stage in {2_floorplan 3_3_place_gp} ? {NONE UNPLACED PLACED} : {NONE UNPLACED}}]
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if {[um [$box xMax]] > [um [$keep_out xMin]] - $halo && [um [$box xMin]] < [um [$keep_out xMax]] + $halo &&
          [um [$box yMax]] > [um [$keep_out yMin]] - $halo && [um [$box yMin]] < [um [$keep_out yMax]] + $halo &&
          [$inst getPlacementStatus] ni $unsettled} {
        incr intruders
      }
    }
  }
  report_check keep_out [expr {$intruders == 0}] "$intruders cells within ${halo} um of an SRAM"
} else {
  set slices [lsort -command {apply {{a b} {
    set ay [[$a getBBox] yMin]
    set by [[$b getBBox] yMin]
    if {$ay != $by} {return [expr {$ay < $by ? -1 : 1}]}
    return [expr {[[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1}]
  }}} $macros]
  set widest 0.0
  set narrowest 1e9
  set channels {}
  for {set index 0} {$index < [llength $slices] - 1} {incr index} {
    set left [[lindex $slices $index] getBBox]
    set right [[lindex $slices [expr {$index + 1}]] getBBox]
    if {[$left yMin] == [$right yMin]} {
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
      lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax] $gap]
    }
  }
  set rows {}
  foreach slice $slices {
    dict lappend rows [[$slice getBBox] yMin] $slice
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  for {set index 0} {$index < [llength $row_bottoms] - 1} {incr index} {
    set lower [[lindex [dict get $rows [lindex $row_bottoms $index]] 0] getBBox]
    set upper [[lindex [dict get $rows [lindex $row_bottoms [expr {$index + 1}]]] 0] getBBox]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
    # The column runs the core's full height, so the middle channel starts
    # at the slices' west edge.
    lappend channels [list [$lower xMin] [$lower yMax] [$core xMax] [$upper yMin] $gap]
  }
  report_check channels [expr {[llength $channels] == 7 && $widest <= 12.0 && $narrowest >= $::plan(channel)}] \
    [format "%d channels, %.3f to %.3f um, limits %.1f and 12 um" [llength $channels] $narrowest $widest $::plan(channel)]

  # Channels hold repeaters, clock buffers, spares, taps and the pipeline
  # registers on the way to each slice (g_slice_port) with the gates that
  # load only them (the synchronous clear of the valid bits), and nothing
  # else
  proc pipeline_register {inst} {
    return [expr {[string match g_slice_port* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"}]
  }
  proc feeds_pipeline_register {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          if {![pipeline_register [$load getInst]]} {
            return 0
          }
          incr loads
        }
      }
    }
    return [expr {$loads > 0}]
  }
  set logic_in_channels {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 && ![is_buffer [[$inst getMaster] getName]]
          && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
          && ![string match spare_* [$inst getName]]
          && ![pipeline_register $inst] && ![feeds_pipeline_register $inst]} {
        lappend logic_in_channels [$inst getName]
      }
    }
  }
  # Global placement may still spread logic over the channels' blockages,
  # which detailed placement clears.
  set detail "[llength $logic_in_channels] cells other than buffers in channels [lrange $logic_in_channels 0 4]"
  if {$stage in {2_floorplan 3_3_place_gp}} {
    puts "INFO channel_cells: $detail"
  } else {
    report_check channel_cells [expr {[llength $logic_in_channels] == 0}] $detail
  }
}

# Pin sides
set wrong_side {}
set south_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side none
  }
  set name [$port getName]
  if {$level eq "slice" || [string match fab_* $name] || $name eq "clk"} {
    set expected south
  } else {
    set expected west
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side)"
  }
  if {$side eq "south"} {
    lappend south_pins [list [$box xMin] $name]
  }
}
report_check pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"

if {$level eq "engine"} {
  source $::env(HUB_PIN_ORDER)
  set expected_order {}
  foreach entry $hub_pin_order {
    lappend expected_order {*}[port_bits $entry]
  }
  set placed_order {}
  foreach pin [lsort -integer -index 0 $south_pins] {
    lappend placed_order [lindex $pin 1]
  }
  report_check hub_order [expr {$placed_order eq $expected_order}] \
    "[llength $placed_order] south pins against [llength $expected_order] in the hub interface table"

  # South pins clear of the supply straps on their layer that reach the
  # core's first rows (VSS from its edge, VDD from the first VDD rail), by
  # the plan's clearance, read from the grid's wires
  set clearance [expr {round($::plan(strap_pin_clearance) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first_rows [expr {[$core yMin] + 2 * $row_height}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire yMin] <= $first_rows && [$wire getDY] > [$wire getDX]} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set crowded {}
  foreach port [$block getBTerms] {
    set box [$port getBBox]
    if {[$port getSigType] in {POWER GROUND} || [$box yMin] != [$die yMin]} {
      continue
    }
    foreach strap $straps {
      lassign $strap low high
      if {[$box xMax] > $low - $clearance && [$box xMin] < $high + $clearance} {
        lappend crowded "[$port getName] at [format %.3f [um [$box xMin]]]"
        break
      }
    }
  }
  report_check pins_clear_of_straps [expr {[llength $straps] > 0 && [llength $crowded] == 0}] \
    "[llength $crowded] south pins within [format %.3f [um $clearance]] um of [llength $straps] M5 supply straps [lrange $crowded 0 3]"
}

# Macro orientation
set misplaced {}
if {$level eq "slice"} {
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {[string match *u_src_buf/* $name]} {
      if {$orientation ne "MY" || [$box xMin] != [$core xMin]} {
        lappend misplaced "$name $orientation [box_text $box]"
      }
    } elseif {[string match *u_dst_buf/* $name]} {
      if {$orientation ne "R0" || [$box xMax] != [$core xMax]} {
        lappend misplaced "$name $orientation [box_text $box]"
      }
    } else {
      lappend misplaced "$name is neither source nor destination SRAM"
    }
  }
  set expected_macros 4
} else {
  foreach macro $macros {
    if {[$macro getOrient] ne "R0" || [[$macro getMaster] getName] ne "relayout_slice"} {
      lappend misplaced "[$macro getName] [[$macro getMaster] getName] [$macro getOrient]"
    }
  }
  set expected_macros 8
}
report_check macro_orientation [expr {[llength $misplaced] == 0 && [llength $macros] == $expected_macros}] \
  "[llength $macros] macros, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Scan
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
set flops 0
set loose_enables {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain_flops "[$inst getName] $master_name"
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  incr flops
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]
        || [string match INV* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    lappend loose_enables [$inst getName]
  }
}
report_check scan_flops [expr {[llength $plain_flops] == 0 && $flops > 0}] \
  "$flops SDFH flops, [llength $plain_flops] other flops or latches [lrange $plain_flops 0 3]"
report_check scan_enable [expr {[llength $loose_enables] == 0}] \
  "[llength $loose_enables] SE pins not reached from scan_en through buffers [lrange $loose_enables 0 3]"

set chains [expr {$level eq "slice" ? 8 : 16}]
set first_chain [expr {$level eq "slice" ? 0 : 64}]
report_check scan_capacity [expr {$flops <= 1000 * $chains}] \
  "$flops flops for $chains chains of at most 1,000"

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return none
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_root [[$inst findITerm CLK] getNet]]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [clock_root [[$inst findITerm A] getNet]]
  }
  return "[$inst getName]"
}

# Scan pins and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        # HB cells are ASAP7's hold buffers (HOLD_REPAIR_CELLS)
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

if {$stage eq "2_floorplan"} {
  puts "SKIP scan_chains: the chains are stitched after global placement"
} else {
  set traced 0
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set domains {}
    set problem ""
    set last ""
    while {$problem eq ""} {
      if {$net eq "NULL"} {
        set problem "chain is open after $length flops"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after $length flops: [lrange $loads 0 2]"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          set problem "ends on $target"
        }
        break
      }
      incr length
      set last [$target getName]
      set domain [clock_root [[$target findITerm CLK] getNet]]
      if {[lsearch -exact $domains $domain] < 0} {
        lappend domains $domain
      }
      if {$length > 1000 + 1} {
        set problem "loops or runs over 1,000 flops"
        break
      }
      set net [[$target findITerm QN] getNet]
    }
    if {$problem eq "" && $length > 1000} {
      set problem "$length flops, over 1,000"
    }
    if {$problem eq "" && [llength $domains] != 1} {
      set problem "clock domains $domains"
    }
    if {$problem eq "" && [regexp {first_stage} $last]} {
      set problem "ends on the synchronizer stage $last"
    }
    incr traced $length
    report_check scan_chain_$chain [expr {$problem eq ""}] \
      "$length flops in [join $domains ,][expr {$problem eq "" ? "" : ", $problem"}]"
  }
  report_check scan_chains [expr {$traced == $flops}] "$traced of $flops scan flops on the $chains chains"
}

# Routing layers
set top_signal [expr {$level eq "slice" ? "M5" : "M7"}]
set top_supply [expr {$level eq "slice" ? "M5" : "M9"}]
set top_signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]
report_check routing_setting [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_signal"
set high_shapes {}
set routed_nets 0

# Highest routing level of a routed net's wire
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set limit [expr {[$port getSigType] in {POWER GROUND} ? $top_supply_level : $top_signal_level}]
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high_shapes "pin [$port getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply_level : $top_signal_level}]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_shapes "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set level [wire_top_level $wire]
    if {$level > $limit} {
      lappend high_shapes "[$net getName] on [[$tech findRoutingLayer $level] getName]"
    }
  }
}
puts "Routed nets read: $routed_nets"
report_check routing_layers [expr {[llength $high_shapes] == 0}] \
  "signals up to $top_signal, supplies up to $top_supply, [llength $high_shapes] above [lrange $high_shapes 0 3]"

# Flow settings for scan and Vt
report_check dont_use [expr {[lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] >= 0}] \
  "DONT_USE_CELLS bars DFFHQx4, which has no scan twin"
set vt_counts [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst $cells {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
    incr logic_cells
  }
}
set slvt [expr {$logic_cells ? 100.0 * [dict get $vt_counts SL] / $logic_cells : 100.0}]
report_check vt_mix [expr {$slvt <= 25.0}] \
  [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit 25%%" $slvt $logic_cells \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL]]

if {$failures} {
  puts "Check of $level at $stage: $failures failed"
  exit 1
}
puts "Check of $level at $stage: all passed"
