# relayout_slice: placement

# Placement
# Buffers that placement adds have no supply connections until
# global_connect runs again, so each step that adds cells ends with it.
# The stock metrics reports take minutes a stage here, and the flow's own
# timing report covers them.
export PLACE_DENSITY = 0.60
# One site of padding on each side of every cell, in global and detailed
# placement. Without it, detailed routing of the slice left 14,511
# violations after its first iteration, 4,140 of them end-of-line keep-outs
# on M2 between the access wires of abutting cells' pins, and took about an
# hour and a half an iteration on 8 threads.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(REPO)/flow/scripts/scan_enable_tree.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/scripts/spares_and_chains.tcl
export POST_RESIZE_TCL = $(REPO)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/scripts/place_repair.tcl

# Spares and scan chains
# The grid pitch stays under the plan's 28 um, so that the corners of a grid
# cell lie within 20 um of its cluster wherever a cluster has to move aside.
# At 24 and at 21 um the slice had 5 columns 19.6 um apart, and two clusters
# that moved aside in the top row stood 28.4 um apart. 19 um gives a 6 x 7
# grid at 16.3 x 18.5 um, 42 clusters, and a widest span of 24.9 um after
# global placement.
export SPARE_PITCH = 19
# The spares took 2.1% of the cell area at global placement and 1.89% after
# the tree and hold repair (6,584 um2), so they are sized for 2.6%.
export SPARE_AREA_SHARE = 0.026
export SPARE_CLOCK = clk
export SCAN_FIRST_PORT = 0
export SCAN_CHAINS = 8

# Slew and capacitance margins
# The third pass's routed slice had 30 pins over the 320 ps slew limit in
# u_xbar (worst 356 ps at SS), which the estimates before routing had met.
# Repair works to 15% inside both limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
