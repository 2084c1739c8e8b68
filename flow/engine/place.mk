# relayout_engine: placement

# Placement
# Buffers that placement adds have no supply connections until
# global_connect runs again, so each step that adds cells ends with it.
# The stock metrics reports take minutes a stage here, and the flow's own
# timing report covers them.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL = $(REPO)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/scripts/place_repair.tcl
