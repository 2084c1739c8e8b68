# Engine: after the tree, the common repair, then clock pads for early port
# registers
#
# On closure round 9's routed engine, before its timing ECO, 561 of the 642
# setup misses ran from fab_wr_ready into u_fab_coll's pin_bits registers,
# whose clocks arrived up to 75 ps under the port registers' mean; the
# limits allow 5% of the period (45.45 ps). The timing ECO after routing
# pads such registers (engine/port_clock_pad.tcl), but then the routing has
# been done without the pads, and the paths through them were repaired
# against the early clocks. Here the same pads go in at the tree, from the
# tree's estimated arrivals (scripts/cts_wires.tcl), and setup and hold
# are repaired again over them. The ECO after routing still pads what the
# extraction leaves beyond its target.

source [file join [file dirname [info script]] .. scripts cts_repair.tcl]

if {[env_var_exists_and_non_empty PORT_PAD_TARGET]} {
  source [file join [file dirname [info script]] port_clock_pad.tcl]
  set pad_log [open [file join $::env(REPORTS_DIR) cts_port_pad.log] w]
  estimate_parasitics -placement
  set padded [port_pad $pad_log]
  close $pad_log
  puts "post_cts: $padded port clock pads"
  if {$padded > 0} {
    detailed_placement
    # Port budgets again, from the padded tree
    read_sdc $::env(LEVEL_SDC)
    estimate_parasitics -placement
    repair_timing_helper
    foreach name [spare_flops_restore [ord::get_db_block]] {
      puts "post_cts: spare flop $name back to SDFHx1"
    }
    detailed_placement
    global_connect
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}
