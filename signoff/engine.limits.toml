# relayout_engine: limits from the Hualien-SRE block implementation specification
kind = "block"
kit = "asap7"

# twice the specification's estimate of 14,000 cells of the top's own, because
# synthesis settings alone move the count by half; sign-off's size check reads
# this as the planned count and allows 1.5 times it
cells = 28000

# axil_clk is clk divided by two outside the engine, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

[limits]
# 3% static drop per rail, shared as 0.5% in the slice and 2.5% in the engine
ir_drop_pct = 2.5

[routing]
# engine signals on M1 to M7, supplies up to M9
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# memory fabric, hub abutting the south edge
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# descriptor
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite and its interrupt, on axil_clk
[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in either mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: mean cycles between tile completions in one slice
[[goal]]
figure = "bench_tile_cycles"
max = 40
