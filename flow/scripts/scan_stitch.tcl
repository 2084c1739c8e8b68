# Scan chains by location, one clock domain a chain

# Flops of a domain are ordered along a serpentine of horizontal bands and
# cut into chains of equal length. SDFHx1 has only QN, so every flop inverts
# the shifted data. The list of chains goes beside the database for the
# shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_port $::env(SCAN_FIRST_PORT)
set chain_count $::env(SCAN_CHAINS)
set chain_limit 1000
set band [expr {int(4.0 * $dbu)}]

# Clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
  }
  error "scan_stitch: clock net [$net getName] has no driver"
}

proc location {inst} {
  return [$inst getLocation]
}

# Flops by domain
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend domain_flops($root) $inst
}
# The largest domain takes the first ports
set domains {}
foreach domain [array names domain_flops] {
  lappend domains [list $domain [llength $domain_flops($domain)]]
}
set domains [lmap entry [lsort -integer -decreasing -index 1 $domains] {lindex $entry 0}]
set total 0
foreach domain $domains {
  incr total [llength $domain_flops($domain)]
}

# Chains per domain, in proportion and within the limit
array set domain_chains {}
set assigned 0
foreach domain $domains {
  set flops [llength $domain_flops($domain)]
  set domain_chains($domain) [expr {int(ceil(double($flops) / $chain_limit))}]
  incr assigned $domain_chains($domain)
}
while {$assigned < $chain_count} {
  set busiest ""
  foreach domain $domains {
    set load [expr {double([llength $domain_flops($domain)]) / $domain_chains($domain)}]
    if {$busiest eq "" || $load > $busiest_load} {
      set busiest $domain
      set busiest_load $load
    }
  }
  incr domain_chains($busiest)
  incr assigned
}
if {$assigned > $chain_count} {
  error "scan_stitch: $total flops in [llength $domains] domains need $assigned chains, the level has $chain_count"
}

# Port buffer beside a port
proc port_buffer {bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl"
set chain $first_port
foreach domain $domains {
  # Serpentine order over bands
  set keyed {}
  foreach inst $domain_flops($domain) {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set pieces $domain_chains($domain)
  set flops [llength $ordered]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $flops / $pieces}]
    set last [expr {($piece + 1) * $flops / $pieces - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a synchronizer's first stage
    if {[regexp {first_stage} [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # Input buffer to the first flop
    set buffer [port_buffer $scan_in scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    set position 0
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst scan_${chain}_$position]
      puts $report "chain $chain $position [$inst getName]"
      incr position
    }

    # Output buffer from the last flop, in place of the tie
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    set buffer [port_buffer $scan_out scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net

    puts $report "port $chain [$scan_in getName] [$scan_out getName] [llength $members] $domain"
    puts "Scan chain $chain: [llength $members] flops in $domain"
    incr chain
  }
}
close $report
# The clock tree step reorders the chains and writes scan_chains.txt again,
# so it reads this copy of the placed order: the step then gives the same
# result when it runs again on the same placement.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt

if {$chain != $first_port + $chain_count} {
  error "scan_stitch: stitched [expr {$chain - $first_port}] chains, the level has $chain_count"
}
