# Engine: a database after each iteration of detailed routing
#
# Sourced by the flow's detail_route.tcl before detailed_route
# (PRE_DETAIL_ROUTE_TCL, engine/route.mk). The router writes the routed
# database after each iteration that leaves violations, as
# drt_snapshot/drt_iter<N>.odb under the results folder, N counted from 0.
# The engine's routing runs for hours, and a run that is stopped keeps its
# last iteration here; engine/route_resume.tcl takes the routing up again
# from it. The folder is emptied at the start so that it holds only this
# run's iterations.
set snapshot_dir [file join $::env(RESULTS_DIR) drt_snapshot]
file delete -force $snapshot_dir
file mkdir $snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_dir
