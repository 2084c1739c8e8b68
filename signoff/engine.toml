include = ["signoff/engine.limits.toml", "constraints/engine_bumps.toml"]
design = "design.json"

# About 206,000 cells flat with the slices' views
patience = 4

# Written by the flow
[files]
synth = "build/engine/1_2_yosys.v"
odb = "build/engine/6_final.odb"
gds = "build/engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/relayout_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/relayout_engine.sdc"]

# The kit's own model of this SRAM has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Hardened slice, views written by the flow one corner a session
[[macro]]
name = "relayout_slice"
lef = "build/slice/relayout_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/relayout_slice_SS.lib", typical = "build/slice/relayout_slice_TT.lib", fast = "build/slice/relayout_slice_FF.lib" }

# Power
# Each slice counts with the power of its own sign-off run, which adds 4 mW
# for each of its SRAMs, so no macro_mw is set at this level.

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its domain's reset chain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are links of their scan chains and the tester holds both resets inactive"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after placement"
