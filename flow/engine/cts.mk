# relayout_engine: clock tree
include $(REPO)/flow/clock_tree.mk

# The slices' own trees lie behind their clk pins, so leaf padding leaves
# them out.
export CLOCK_PAD_SKIP = relayout_slice

# The slices' clk pins get a trunk of their own, and the tree builder
# clocks only the top's registers and clock gates (scripts/clock_trunk.tcl
# gives the reasons). It counts the gates' own subtrees. With the pin
# registers under their pins and -no_insertion_delay, the band's registers
# arrived from 450 to 900 ps at SS, and repair after the tree ended at
# -247.6 ps and -91.8 ns with 11,674 hold buffers. Counting the gates'
# insertion on the same placement gave 550 to 850 ps, -246.3 ps and
# -56.5 ns with 10,696 hold buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_MASTER = relayout_slice
export CLOCK_TRUNK_PIN = clk
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_CLOCK = clk

# Clock regions
# The tree builder rooted the register tree at the centre of the die, and
# its branches ran up and down the middle channel before they reached the
# band: the pin registers arrived from 545 ps beside the clk pin to 860 ps
# at the band's east end at SS, and 1,201 of 2,525 stood more than 45 ps
# from their mean (closure run 2). With a root buffer for the band's loads
# and one for the column's (scripts/clock_regions.tcl), each region gets a
# tree over itself: on run 2's placement the same registers came out at 700
# to 868 ps, 79 of them beyond 45 ps, all in the column.
export CLOCK_REGIONS = band column
export CLOCK_REGION_NET = clk

# Clock gates split by location
# Each lane's registers stand by their slice, so one clock gate clocked
# registers spread over up to 370 x 280 um, and its subtree came out up to
# ten buffers deep: gated leaves at 460 to 850 ps against 360 to 530 for free
# ones after placement, with the gates' enables short of their cycle by as
# much. Split to at most 16 loads within 30 um (188 gates into 1,309), the
# gated leaves came out at 410 to 650 ps (scripts/clock_gate_split.tcl).
export CLOCK_GATE_SPLIT_SIZE = 16
export CLOCK_GATE_SPLIT_DIAMETER = 30

# No leaf padding
# With the gates split, the builder's own leaves still spread from 380 to
# 560 ps (free) and 410 to 650 ps (gated) after placement. Padding to the
# nine-tenths mark with up to four BUFx4f a leaf asked for nearly 10,000
# pads over 2,806 leaves, so the engine is not padded, and its skew is left
# to hold and setup repair.
export CLOCK_PAD_MAX = 0

# axil_clk drives 81 registers in the west column and comes out near 120 ps.
# Paths between the two related clocks are timed a clk period apart, so
# axil_clk is delayed at its root to clk's mean (scripts/clock_align.tcl).
export CLOCK_ALIGN = axil_clk clk

# Scan chains reordered within windows of 64 flops of the stitched order
# (scripts/scan_reorder.tcl), so that no hop leaves its neighbourhood.
export SCAN_REORDER_WINDOW = 64

# Clock pads for early port registers at the tree (engine/post_cts.tcl
# gives the reason), with the timing ECO's figures: registers more than
# 30 ps under the mean of the port registers get a BUFx4f on their clock
# pin, and those more than 38 ps over it move to an earlier leaf of the
# same clock gate. The limits allow 45.45 ps.
export POST_CTS_TCL = $(REPO)/flow/engine/post_cts.tcl
export PORT_SKEW_LIMIT = 45.45
export PORT_PAD_TARGET = 30
export PORT_PAD_CELL = BUFx4f_ASAP7_75t_L
export PORT_PAD_LATE = 38

# SLVT clock gates
# A descriptor queue gate (ICGx1_ASAP7_75t_R) took 77.2 ps of enable setup
# at SS, with its clock 174.5 ps before the mean arrival that desc_valid's
# budget counts from. With every gate and split copy in SLVT, the repair
# after global routing ended at -50.4 ps and -0.21 ns against -52.7 ps and
# -2.11 ns (closure round 10).
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL

# Hold repair with ASAP7's hold buffers
# The platform's don't-use list bars the HB cells with every other *xp*
# cell, so hold was repaired with buffers of the ordinary sizes: 6,886 at
# the tree and 7,117 after global routing in closure round 13, 843 of them
# in the densest window of the south band (x 140 to 220 um, y 2.2 to
# 10 um, 70.6% of cell area and 14.2 signal pins per um2 at global
# routing), where most of detailed routing's violations stayed. With the
# HB cells freed for hold repair alone, on the same placement, the tree
# came out at the same setup and hold with 2,787 HB4xp67, and that window
# at 65.1% and 12.4 pins per um2 after the repair after global routing
# (closure round 14). scripts/cts_repair.tcl and engine/route_repair.tcl
# read it.
export HOLD_REPAIR_CELLS = HB*
