# Related clocks aligned at their registers

# CLOCK_ALIGN lists pairs of clocks, the one to delay first. axil_clk is clk
# divided by two outside the engine with aligned rising edges, so paths
# between the two are timed a clk period apart, and their registers must be
# clocked together. The clk tree carries the slices' insertion (their
# Liberty gives it), while axil_clk drives 81 registers in the west column,
# so the axil_clk tree comes out far earlier. Buffers go in ahead of the
# late clock's tree root, a round at a time, until the means of the two
# clocks' registers lie within half a buffer's delay.

set align_cell BUFx4f_ASAP7_75t_L
set align_rounds 6
set align_skip [expr {[info exists ::env(CLOCK_PAD_SKIP)] ? $::env(CLOCK_PAD_SKIP) : {}}]

# Mean latest arrival at the clock pins of a clock's registers, hardened
# blocks' pins left out (their own trees lie behind them)
proc align_mean {clock skip} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] in $skip} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock_align: no register of clock $clock has an arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

# Loads of the net that the clock's port drives
proc align_root_loads {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    error "clock_align: the port of clock $clock drives no cell"
  }
  return $loads
}

set aligned 0
if {[info exists ::env(CLOCK_ALIGN)]} {
  foreach {late early} $::env(CLOCK_ALIGN) {
    set step 0.0
    for {set round 0} {$round < $align_rounds} {incr round} {
      estimate_parasitics -placement
      lassign [align_mean $late $align_skip] late_mean late_count
      lassign [align_mean $early $align_skip] early_mean early_count
      set gap [expr {$early_mean - $late_mean}]
      puts [format "Clock align, round %d: %s %.1f ps over %d registers, %s %.1f ps over %d, gap %.1f ps" \
        $round $late $late_mean $late_count $early $early_mean $early_count $gap]
      if {$round == 0} {
        # The first round measures one buffer's delay.
        set buffers 1
        set first_gap $gap
      } else {
        if {$round == 1} {
          set step [expr {$first_gap - $gap}]
          if {$step <= 1.0} {
            error "clock_align: a buffer ahead of $late moved its registers by [format %.1f $step] ps"
          }
          puts [format "Clock align: one %s ahead of the %s tree adds %.1f ps" $align_cell $late $step]
        }
        if {$gap < $step / 2} {
          break
        }
        set buffers [expr {int(floor($gap / $step + 0.5))}]
      }
      if {$gap <= 0} {
        break
      }
      for {set count 0} {$count < $buffers} {incr count} {
        insert_buffer -buffer_cell $align_cell -load_pins [align_root_loads $late] \
          -buffer_name clock_align_$aligned -net_name clock_align_net_$aligned
        incr aligned
      }
    }
  }
  puts "Clock align: $aligned buffers"
}
