# relayout_engine: routing

# Global routing
# With M2 and M3 derated to 0.5 and 0.35 as in the slice, global routing of
# the engine still had overflow after 12 of its 30 extra iterations, at
# three to four minutes each, so the engine keeps the platform's uniform
# 0.25. The channels carry the north row's lanes, so some overflow may stay:
# global routing stops after five extra iterations and hands what is left to
# detailed routing, whose report counts it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing stops after four iterations, so that the engine reaches
# a GDS with whatever violations remain and sign-off reports them. The
# slice's first two iterations took 53 and about 55 minutes on 8 threads.
export DETAILED_ROUTE_END_ITERATION = 4

# Final netlist
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/scripts/unique_names.tcl
