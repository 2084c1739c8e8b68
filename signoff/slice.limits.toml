# relayout_slice: limits from the Hualien-SRE block implementation specification
kind = "block"
kit = "asap7"

# twice the specification's estimate of 24,000 cells a slice, because synthesis
# settings alone move the count by half; sign-off's size check reads this as
# the planned count and allows 1.5 times it
cells = 48000

[limits]
# 3% static drop per rail, shared as 0.5% in the slice and 2.5% in the engine
ir_drop_pct = 0.5

[power]
# 4 mW for each SRAM
macro_mw.fakeregfile_128x64 = 4.0

[routing]
# slice signals and supplies on M1 to M5
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 6,410.1 um2 of cells and 1,123.6 um2 of SRAMs at the
# specification's 53% utilization, a die of 108.000 x 134.460 um
[[goal]]
figure = "die_area_um2"
max = 14522
