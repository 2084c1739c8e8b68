include = "signoff/slice.limits.toml"
design = "designs/relayout_slice.json"

# Written by the flow
[files]
synth = "build/slice/1_2_yosys.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/relayout_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/relayout_slice.sdc"]

# The kit's own model of this SRAM has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["stat_ptr_err"]
reason = "the sticky pointer error is reserved in this revision and driven by a kept tie cell"

# Port budgets, derived in constraints/relayout_slice.sdc
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
