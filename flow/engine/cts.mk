# relayout_engine: clock tree
include $(REPO)/flow/clock_tree.mk

# The slices' own trees lie behind their clk pins, so leaf padding leaves
# them out.
export CLOCK_PAD_SKIP = relayout_slice

# The slices' clk pins get a trunk of their own, and the tree builder
# clocks only the top's registers and clock gates, without insertion delay
# (scripts/clock_trunk.tcl gives the reasons).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -no_insertion_delay
export CLOCK_TRUNK_MASTER = relayout_slice
export CLOCK_TRUNK_PIN = clk
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_CLOCK = clk

# Leaf padding
# The top's clock gates drive registers spread over up to 370 x 280 um,
# since each lane's registers stand by their slice, so their subtrees are
# deep: with the slices apart, free leaves came out at 360 to 530 ps and
# gated ones at 460 to 850 ps after placement. Leaves earlier than the
# three-quarter mark get up to six pads, small buffers since each drives one
# input.
export CLOCK_PAD_QUANTILE = 0.75
export CLOCK_PAD_MAX = 6
export CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_PAD_STEP = 17

# axil_clk drives 81 registers in the west column and comes out near 120 ps.
# Paths between the two related clocks are timed a clk period apart, so
# axil_clk is delayed at its root to clk's mean (scripts/clock_align.tcl).
export CLOCK_ALIGN = axil_clk clk
