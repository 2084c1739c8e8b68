# Scan chains in clock order after the tree

# A QN to SI hop has only about 15 ps of hold slack before skew, so most
# hops between leaves of the tree needed a hold buffer. Each chain keeps its
# flops but takes its leaves latest first, so that every hop between leaves
# launches no earlier than it captures. Within a leaf the stitched order
# stays. The chain list beside the database is written again.
#
# The order changes only within windows of SCAN_REORDER_WINDOW flops of the
# stitched order, which runs by location. Sorted over the whole chain, the
# engine's chains jumped between leaves hundreds of um apart, and those hops
# kept up to 3.3 ns of slew and led its setup list in the third pass.

set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/scan_chains.txt
set chains [dict create]
set ports [dict create]
set header {}
set stream [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
# Instance names keep their backslashes, so lines are split by pattern
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) \d+ (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  } elseif {[regexp {^port (\d+) } $line -> chain]} {
    dict set ports $chain $line
  } else {
    lappend header $line
  }
}
close $stream

# The loads from one load through buffers to the scan_out buffer, which
# repair may have moved behind buffers of its own (in the engine, long-wire
# repeaters from the last flop to the south edge, more than eight of them),
# or an empty list where the load doesn't lead there
proc path_out {iterm target depth} {
  set inst [$iterm getInst]
  if {[$inst getName] eq $target} {
    return [list $iterm]
  }
  if {$depth == 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set path [path_out $load $target [expr {$depth - 1}]]
      if {$path ne {}} {
        return [linsert $path 0 $iterm]
      }
    }
  }
  return {}
}

# Loads of a net other than its driver, ports included
proc net_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The load on that path to move to the new last flop: the first one from
# which every buffer's output serves only the next one on the path. Repair
# buffers the last flop's functional loads and its way to scan_out together,
# so moving the path's first buffer would move functional loads with it: in
# closure round 5 that gave u_allocator's size_words_q[27] loads to another
# chain's last flop, and sign-off's equivalence failed on 9 registers.
proc scan_out_cut {path} {
  set cut [expr {[llength $path] - 1}]
  while {$cut > 0} {
    set buffer [[lindex $path [expr {$cut - 1}]] getInst]
    if {[net_load_count [[$buffer findITerm Y] getNet]] != 1} {
      break
    }
    incr cut -1
  }
  return [lindex $path $cut]
}

# Clock arrival of every register, by instance name
estimate_parasitics -placement
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
}

set window 0
if {[info exists ::env(SCAN_REORDER_WINDOW)]} {
  set window $::env(SCAN_REORDER_WINDOW)
}
if {$window <= 0} {
  set window [expr {max(1, [tcl::mathfunc::max {*}[lmap {chain names} $chains {llength $names}]])}]
}
set lines $header
dict for {chain names} $chains {
  set order {}
  set leaf_count 0
  for {set start 0} {$start < [llength $names]} {incr start $window} {
    # Leaves of the window, in stitched order, with their mean arrival
    set leaves [dict create]
    foreach name [lrange $names $start [expr {$start + $window - 1}]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan_reorder: no flop $name of chain $chain"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set arrival [dict get $arrivals $name]
      dict lappend leaves [$clock_net getName] [list $inst $arrival]
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set total 0.0
      foreach member $members {
        set total [expr {$total + [lindex $member 1]}]
      }
      lappend ranked [list [expr {$total / [llength $members]}] [lmap member $members {lindex $member 0}]]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lappend order {*}[lindex $entry 1]
    }
    incr leaf_count [dict size $leaves]
  }
  if {[regexp {first_stage} [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Restitch: the first SI keeps the scan_in net, and the path to scan_out
  # follows the new last flop
  set first_si [[$block findInst [lindex $names 0]] findITerm SI]
  set previous [$first_si getNet]
  set last_net [[[$block findInst [lindex $names end]] findITerm QN] getNet]
  set out_path {}
  foreach iterm [$last_net getITerms] {
    if {[$iterm isInputSignal]} {
      set out_path [path_out $iterm scan_out_buffer_$chain 64]
      if {$out_path ne {}} {
        break
      }
    }
  }
  if {$out_path eq {}} {
    error "scan_reorder: chain $chain has no scan_out buffer on its last flop"
  }
  set out_buffer [scan_out_cut $out_path]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend lines "chain $chain $position [$inst getName]"
    incr position
  }
  $out_buffer disconnect
  $out_buffer connect $previous
  lappend lines [dict get $ports $chain]
  puts "Scan chain $chain: [llength $order] flops in $leaf_count leaf groups of windows of $window, latest first"
}
set report [open $list_file w]
puts $report [join $lines "\n"]
close $report
