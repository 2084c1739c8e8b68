# relayout_slice: limits from the Hualien-SRE block implementation specification
kind = "block"
kit = "asap7"

# planned 24,000 cells a slice; ceiling twice that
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
