# Engine: repair after global routing, in a session of its own
#
# The global-routing stage runs with SKIP_INCREMENTAL_REPAIR=1 and writes
# 5_1_grt.odb and route.guide. This script reads them back, repairs slew,
# capacitance, setup and hold with the global routes' parasitics, and
# writes both files again.
#
# Why a session of its own: in the stage's own session, right after
# global_route, repair_design took about 80 ms a net even for nets that it
# held (closure run 13: 3,000 nets in four minutes), as in run 6, where
# the stock call took 59 minutes over 66,969 nets. With the routes read
# back from the guide file the same calls took under a minute on run 8's
# routes (scratch run on its 5_1_grt.odb).

utl::set_metrics_stage "globalroute_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(REPO_DIR)/flow/engine/global_route.tcl
if {![grt::have_routes]} {
  read_guides $::env(RESULTS_DIR)/route.guide
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set res_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  set res_aware -resistance_aware
}

# Calibrated wire parasitics
# The global routes' estimate falls short of the extraction after detailed
# routing. On closure round 7's engine this stage ended at +0.01 ps of setup
# and the routed engine's extraction read -130.3 ps, on the same netlist.
# The worst path, from u_fab_dist's rd_data[618] register into u_slice4,
# lost 116 ps in its data path and 31 ps in clock skew: six of its eight
# nets had 1.2 to 1.4 times the estimated capacitance, and its wire delays
# were 1.5 times the estimate over the path. Over all nets that span 80 to 150 um the extracted
# wire capacitance was 1.16 times the estimate, and 1.28 and 1.32 times in
# u_fab_coll and u_fab_dist. So the estimate here scales every routing
# layer's resistance and capacitance per micron by ROUTE_REPAIR_RC_SCALE
# (route.mk), and the repair sees about the routed delays.
proc route_repair_scale_rc {scale} {
  set fh [open $::env(SET_RC_TCL)]
  set text [read $fh]
  close $fh
  set scaled 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
          -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
      puts [format "route_repair: %s at %.4g kohm/um and %.4g fF/um (%s times the platform's)" \
        $layer [expr {$r * $scale}] [expr {$c * $scale}] $scale]
      incr scaled
    }
  }
  if {$scaled == 0} {
    error "route_repair: no set_layer_rc with resistance and capacitance in $::env(SET_RC_TCL)"
  }
}
route_repair_scale_rc $::env(ROUTE_REPAIR_RC_SCALE)

proc route_repair_report {label} {
  estimate_parasitics -global_routing
  puts "route_repair: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Slew and capacitance, on the nets that need it
# The stock repair_design visits every net. Here the nets with a pin at or
# beyond its slew or capacitance limit less the stock margins are found
# first from the violator report, and every other net is held with
# dont_touch for the call. The call runs twice, because buffers of the
# first pass can leave new nets over the margin (90 nets on run 8's routes).
proc route_repair_design {pass} {
  set report [file join $::env(REPORTS_DIR) route_repair_nets_$pass.rpt]
  # The SDC's slew limit is tightened by the margin for the report only.
  set factor [expr {0.01 * (100 - $::env(SLEW_MARGIN))}]
  set_max_transition [expr {320 * $factor}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_transition 320 [current_design]
  set repair [dict create]
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # get_nets -of_objects takes no port (STA-0100): a port's net is
        # taken from its block terminal.
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "route_repair: no pin or port $name in $report"
        }
        dict set repair [[$bterm getNet] getName] 1
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set repair [get_full_name $net] 1
      }
    }
  }
  close $fh
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repair [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "route_repair: pass $pass, [dict size $repair] nets to repair, [llength $held] held"
  set status [catch {repair_design_helper} message]
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {$status} {
    error $message
  }
}

proc route_repair_legalize {res_aware report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$res_aware -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report
}

route_repair_report "global routes, before repair"
route_repair_design 1
route_repair_design 2
route_repair_legalize $res_aware congestion_post_repair_design.rpt
route_repair_report "after repair_design"

# Setup and hold
# Buffer removal stays off: it estimates a merged net without its global
# route, and on run 8's routes it removed 80 buffers and took the worst
# slack from -426.3 to -776.0 ps.
#
# Hold is repaired on a lower scale than setup. On closure round 9's engine
# the extraction after detailed routing read under the platform's estimate
# on most nets: resistance 0.81 times and capacitance 0.90 times at the
# median of 64,075 nets, and 0.74 and 0.81 times on the 47,972 nets under
# 1 kohm. With 1.25 times the estimate, the repair ended at +7.9 ps of hold
# and the routed engine read -38.5 ps (1,223 endpoints). At 0.75 times the
# platform's values, the estimate is at or under the extraction's
# resistance on 59% of all nets and 90% of those over 1 kohm, and at or
# under its capacitance on 65% and 92%.
# HOLD_REPAIR_CELLS frees the same cells for hold repair as at the tree
# (scripts/cts_repair.tcl).
proc route_repair_hold {} {
  if {![env_var_exists_and_non_empty HOLD_REPAIR_CELLS]} {
    repair_timing_helper -skip_buffer_removal -hold
    return
  }
  set cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  if {[llength $cells] == 0} {
    error "route_repair: no library cell matches HOLD_REPAIR_CELLS $::env(HOLD_REPAIR_CELLS)"
  }
  unset_dont_use $cells
  repair_timing_helper -skip_buffer_removal -hold
  set_dont_use $cells
}

repair_timing_helper -skip_buffer_removal -setup
if {[env_var_exists_and_non_empty ROUTE_REPAIR_HOLD_RC_SCALE]} {
  route_repair_scale_rc $::env(ROUTE_REPAIR_HOLD_RC_SCALE)
  route_repair_report "after setup repair, at the hold scale"
  route_repair_hold
  route_repair_report "after hold repair, at the hold scale"
  route_repair_scale_rc $::env(ROUTE_REPAIR_RC_SCALE)
} else {
  route_repair_hold
}
route_repair_legalize $res_aware congestion_post_repair_timing.rpt
route_repair_report "after repair_timing"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
