# Engine: detailed routing taken up again from its last saved iteration
#
# The router writes the routed database after each iteration that leaves
# violations (engine/route_snapshot.tcl). When a run is stopped before it
# ends, `make ENGINE_ROUTE_RESUME=1 engine-route` runs this script in place
# of the flow's detail_route.tcl: it loads the newest of those databases and
# routes on with the same arguments, and the routing ECO and the stages
# after it follow as usual.
#
# The router counts its iterations from 0 again. In the router's source
# (FlexDR::main), iterations 0 to 2, which in a new run rip up every net,
# run in its incremental mode when nets are already routed: they keep every
# routed net and route only nets without wires. Repair of the violations
# starts at iteration 3. drt_snapshot/done.txt holds how many iterations
# the databases of the folder follow on from, so that a run that is resumed
# more than once still ends after DETAILED_ROUTE_END_ITERATION iterations
# in all. This differs from one uninterrupted run: the resumed run starts
# its schedule of window sizes and costs at iteration 3, not where the
# stopped run was.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl

set snapshot_dir [file join $::env(RESULTS_DIR) drt_snapshot]
set last -1
foreach path [glob -nocomplain -directory $snapshot_dir drt_iter*.odb] {
  if {[regexp {drt_iter([0-9]+)\.odb$} $path -> n] && $n > $last} {
    set last $n
  }
}
if {$last < 0} {
  error "route_resume: no saved iteration in $snapshot_dir"
}
set before 0
set done_file [file join $snapshot_dir done.txt]
if {[file exists $done_file]} {
  set fh [open $done_file]
  set before [string trim [read $fh]]
  close $fh
  if {![string is integer -strict $before]} {
    error "route_resume: $done_file does not hold a count"
  }
}
set done [expr {$before + $last + 1}]
set end_all [expr {$::env(DETAILED_ROUTE_END_ITERATION) + 1}]
# Iterations 0 to 2 repair nothing, so the run needs 3 more than are left.
set end_iter [expr {max(3, 2 + $end_all - $done)}]
puts "route_resume: drt_iter$last.odb, $done iterations done of $end_all, -droute_end_iter $end_iter"

# The folder starts again for this run: it holds done.txt and the chosen
# database as drt_iter2.odb, which by the count in done.txt follows on from
# the same number of iterations, so that a resume of this run before it has
# written anything starts from the same place. The router later writes its
# own iteration 2 over that file, after the database has been read.
set previous ${snapshot_dir}_previous
file delete -force $previous
file rename $snapshot_dir $previous
file mkdir $snapshot_dir
set fh [open $done_file w]
puts $fh [expr {$done - 3}]
close $fh
file rename [file join $previous drt_iter$last.odb] [file join $snapshot_dir drt_iter2.odb]
file delete -force $previous
load_design drt_snapshot/drt_iter2.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "route_resume: drt_iter$last.odb holds no global routes"
}
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_dir

set_propagated_clock [all_clocks]
# The arguments of the flow's detail_route.tcl
set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $end_iter \
  -verbose 1 -drc_report_iter_step 5]
append_env_var args dbProcessNode -db_process_node 1
append_env_var args OR_SEED -or_seed 1
append_env_var args OR_K -or_k 1
append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$args

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_resume: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
