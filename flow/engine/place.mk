# relayout_engine: placement

# Placement
# Buffers that placement adds have no supply connections until
# global_connect runs again, so each step that adds cells ends with it.
# The stock metrics reports take minutes a stage here, and the flow's own
# timing report covers them.
export PLACE_DENSITY = 0.60
# One site of padding on each side of every cell, in global and detailed
# placement, as in the slice. Without it, detailed routing of closure round
# 12's engine had 8,663 violations after its fifth iteration (1,521 in round
# 9) and took 25 to 50 minutes an iteration. 8,055 of those markers lay in
# the band under slice 1, x = 160 to 280 um and y = 24 to 48.9 um. There,
# quarter 1 of five lanes' write FIFOs, slice 1's port registers and their
# clock and wire buffers fill 53% to 75% of the three 20 by 8 um windows at
# x = 180 to 240 um, y = 40 to 48 um, with 9.1 to 12.7 signal pins per um2
# (the 5_1_grt database). Most of the markers there are end-of-line
# keep-outs and shorts on M2 to M4 (1,307 keep-outs and 912 shorts on M4,
# 1,274 shorts and 924 keep-outs on M2).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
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

# Strip above the south edge
# Global placement may use 90% of the sites in the 11 um above the core's
# south edge (engine/edge_strip.tcl). On the same floorplan, with the
# tree's hold repair on ASAP7's hold buffers in both, closure round 15
# judged it at global routing against no strip: 1,464,402 um of global
# routes against 1,708,437, no overflow in either, setup after the repair
# -38.4 ps (TNS -2.77 ns) against -70.2 ps (-4.31 ns), hold -6.3 ps in
# both, and the densest 80 um window at 2.2 to 10 um 59.1% of cell area
# and 12.7 signal pins per um2 against 66.4% and 13.9. At 80%, the
# strip's logic moved above it, to 18 to 34 um, and setup at the tree read
# -192.1 ps (TNS -15.2 ns) against -92.1 ps, most of the total on the paths
# from fab_wr_ready to the write FIFOs' pin registers, and global routing
# ended with 17 overflow on 2,576,894 um.
export EDGE_STRIP_DENSITY = 90
export EDGE_STRIP_HEIGHT = 11
