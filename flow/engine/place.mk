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
export PRE_GLOBAL_PLACE_TCL = $(REPO)/flow/engine/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/engine/post_global_place.tcl
export POST_RESIZE_TCL = $(REPO)/flow/engine/post_resize.tcl

export POST_DETAIL_PLACE_TCL = $(REPO)/flow/scripts/place_repair.tcl

# On the earlier RTL, setup repair kept the same worst slack from its 150th
# to its 600th iteration on paths that the RTL sets.
export PLACE_REPAIR_ITERATIONS = 300

# Spares and scan chains
# Ports 0 to 63 carry the slices' chains, 64 to 79 the engine's own.
export SPARE_PITCH = 24
# The share is taken of the cell area at global placement. In closure round
# 5 that area grew from 7,214 um2 to 9,864 um2 at the end (1.37 times), and
# the spares came to 1.64%. 3.4% at global placement leaves about 2.4%.
export SPARE_AREA_SHARE = 0.034
export SPARE_CLOCK = clk
export SCAN_FIRST_PORT = 64
export SCAN_CHAINS = 16

# Slew and capacitance margins, as in the slice
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
