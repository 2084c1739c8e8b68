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

# The channels' blockages hold through global placement only. Held through
# detailed placement, they left 1,868 cells of fab_coll and the allocator
# that global placement had spread over them without a legal site within
# reach (DPL-0034). The longest paths (fab_coll's lane FIFO to its pin
# registers) are set by the RTL, and repair kept the same worst slack from
# its 150th to its 600th iteration on them.
export PRE_RESIZE_TCL = $(REPO)/flow/engine/open_channels.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/scripts/place_repair.tcl
export PLACE_REPAIR_ITERATIONS = 300
