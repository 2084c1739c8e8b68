# Engine: ECO on the routed database for the violations that detailed
# routing leaves
#
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION iterations
# (route.mk gives the count and the reason). This script reads
# 5_2_route.odb and the router's violation report, and for each violation:
#
#  - where a supply net is one side and the shape is on M2 to M4, it takes
#    out that supply strap's via stack at that row: the M3 and M4 stubs and
#    the V2 to V4 cuts of the one stack. The M5 strap and the row's M1 and
#    M2 rails stay, and the row is fed from the strap's stacks on the rows
#    above and below and from the next strap along the rail.
#  - every signal net that is a side loses its wires.
#
# Then the nets without wires are routed again, globally and in detail, and
# the database, a new violation report and the list of what was changed are
# written. The first report is kept as 5_route_drc_before_eco.rpt.
#
# Why the via stacks: on closure run 19 every violation left after 29
# iterations (11) lay at the south edge, x = 187.7 to 188.2 um, where the
# band's VSS and VDD M5 straps (x = 187.86 and 188.05 um) stand between the
# port pins fab_wr_data[432] (under the VSS strap) and fab_wr_strb[54], and
# each row's stack of M3 and M4 pads there closes the M3 and M4 tracks that
# the ports' buffers and the hold buffers beside them need. They were shorts
# and spacing misses against those pads, and the router left them from
# iteration 29 to iteration 43.

utl::set_metrics_stage "detailedroute_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
set eco_log [file join $::env(REPORTS_DIR) 5_route_eco.rpt]
if {![file exists $drc_report]} {
  error "route_eco: no violation report $drc_report"
}

# Violations: type, source nets, box (dbu) and layer
proc route_eco_read {path dbu} {
  set violations {}
  set fh [open $path]
  set type ""
  set srcs {}
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      # Names stay as written (escaped brackets included), so the line is
      # split on blanks, not read as a Tcl list.
      set srcs {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $list] {
        lappend srcs $name
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      lappend violations [list $type $srcs $box $layer]
    } elseif {[string trim $line] ne ""} {
      error "route_eco: line not understood in $path: $line"
    }
  }
  close $fh
  return $violations
}

proc route_eco_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc route_eco_sbox_layer {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$sbox getTechLayer] getName]
}

# The stack's parts: vias whose bottom layer is M2 to M4 and wire shapes on
# M3 and M4, all short (the rails on M1 and M2 run the whole core).
proc route_eco_stack_part {sbox dbu} {
  set layer [route_eco_sbox_layer $sbox]
  if {[$sbox isVia]} {
    return [expr {$layer in {M2 M3 M4}}]
  }
  set long [expr {max([$sbox getDX], [$sbox getDY])}]
  return [expr {$layer in {M3 M4} && $long < $dbu}]
}

# A new start after DRT-1231 (below) reads the router's first report again,
# since the stopped call may have written its own.
set first_report [file join $::env(REPORTS_DIR) 5_route_drc_before_eco.rpt]
set extra_file [file join $::env(RESULTS_DIR) 5_2_route_eco_nets.txt]
if {![file exists $extra_file]} {
  file copy -force $drc_report $first_report
}
set violations [route_eco_read $first_report $dbu]
puts "route_eco: [llength $violations] violations in $first_report"
if {[llength $violations] == 0} {
  set log [open $eco_log w]
  puts $log "# route_eco: no violation in 5_route_drc.rpt, nothing changed"
  close $log
  puts "route_eco: no violation, the database stays as routed"
  exit
}

set rip [dict create]
set stacks [dict create]
set log [open $eco_log w]
puts $log "# route_eco: [llength $violations] violations read from 5_route_drc.rpt"
foreach violation $violations {
  lassign $violation type srcs box layer
  foreach name $srcs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name in the database"
    }
    if {![$net isSpecial]} {
      dict set rip $name 1
      continue
    }
    if {$layer ni {M2 M3 M4}} {
      continue
    }
    # The stack part that the violation touches, and the stack's centre
    set window [list [expr {[lindex $box 0] - 10}] [expr {[lindex $box 1] - 10}] \
      [expr {[lindex $box 2] + 10}] [expr {[lindex $box 3] + 10}]]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![route_eco_stack_part $sbox $dbu]} {
          continue
        }
        set b [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[route_eco_overlaps $b $window]} {
          set xc [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set yc [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          dict set stacks "$name $xc $yc" [list $net $xc $yc]
        }
      }
    }
  }
}

# Take out each stack: every part of the net within 80 nm of its centre in
# x and 50 nm in y (half a row is 135 nm).
set removed 0
dict for {key stack} $stacks {
  lassign $stack net xc yc
  set doomed {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![route_eco_stack_part $sbox $dbu]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {abs($x - $xc) <= 80 && abs($y - $yc) <= 50} {
        lappend doomed $sbox
      }
    }
  }
  foreach sbox $doomed {
    set layer [route_eco_sbox_layer $sbox]
    set kind [expr {[$sbox isVia] ? "via" : "wire"}]
    puts $log [format "stack %s %s bottom %s (%.3f %.3f %.3f %.3f)" [$net getName] $kind $layer \
      [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
      [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "route_eco: [dict size $stacks] stack parts touched, $removed supply shapes removed"

# Nets lose their wires between the incremental calls, so that the global
# router gives them new guides.
proc route_eco_rip {names log} {
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $log "rip $name"
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Nets recorded by an earlier start that stopped with DRT-1231 (below)
if {[file exists $extra_file]} {
  set fh [open $extra_file]
  while {[gets $fh name] >= 0} {
    if {$name ne ""} {
      dict set rip $name 1
      puts $log "carried $name"
    }
  }
  close $fh
}
route_eco_rip [dict keys $rip] $log
puts "route_eco: [dict size $rip] signal nets ripped up"

# The router's iterations for the ECO: ROUTE_ECO_END_ITERATION (route.mk).
set args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)]
append_env_var args dbProcessNode -db_process_node 1
append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var args DISABLE_VIA_GEN -disable_via_gen 0

# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched. A failed call leaves the
# session's wires unusable (a second call in the same session started over
# with 44,386 violations on run 19), so the script records that net in
# 5_2_route_eco_nets.txt and stops, and make starts a new session, which
# rips it up with the rest (up to ROUTE_ECO_RETRIES new starts, set in the Makefile).
set router_log [file join $::env(LOG_DIR) 5_2_route_eco_router.log]
set status [catch {tee -file $router_log [list detailed_route {*}$args]} message]
if {$status} {
  set pins {}
  set fh [open $router_log]
  while {[gets $fh line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $fh
  if {[llength $pins] == 0} {
    close $log
    error "route_eco: detailed_route failed: $message"
  }
  set fh [open $extra_file a]
  foreach pin $pins {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $log
      error "route_eco: no net on pin $pin (DRT-1231)"
    }
    puts $fh [[$iterm getNet] getName]
  }
  close $fh
  puts $log "# stopped with DRT-1231 on $pins"
  close $log
  error "route_eco: DRT-1231 on $pins, net recorded in $extra_file for the next start"
}
close $log
puts "route_eco: routed"

if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
