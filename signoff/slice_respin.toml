# Metal-only respin of the slice, on the base's locked limits. The RTL and
# bench are the base's with the patches of eco/ applied to a copy under
# build/respin (make respin-rtl).
include = "signoff/slice.limits.toml"
design = "build/respin/relayout_slice.json"

# Written by the respin's ECO
[files]
synth = "build/respin/slice/1_2_yosys.v"
odb = "build/respin/slice/6_final.odb"
gds = "build/respin/slice/6_final.gds"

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

# Against the base's routed slice. Placement, the clock tree and every layer
# through M1 stay as they are, so no instance is added, moved or resized, and
# the changes are made from spare cells by wiring on V1 and above. The tool
# counts a V1 via's M1 enclosure as an M1 shape, so a new via onto a cell's
# M1 pin (a spare's output has none yet) shows as a change of M1: such vias
# of the ECO's nets need except, with their reason.
[frozen]
start = "build/slice/6_final.odb"
keep = ["placement", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = [
  # the ECO's new nets, each with its vias onto the spare pins that it joins
  "eco_ptr_err_d",
  "eco_ptr_err_held",
  "eco_ptr_err_next",
  "eco_uniform_code0",
  "eco_uniform_code0_low_pair",
  "eco_uniform_code1",
  "eco_uniform_code1_low_pair",
  "eco_uniform_code2",
  "eco_uniform_code2_low_pair",
  "eco_uniform_code3",
  "eco_uniform_code3_low_pair",
  # meta_enc's ties on the code bits, whose AND input now takes the code
  "net8",
  "net13",
  "net18",
  "net23",
  # tie nets of the spare clusters used, less the inputs that the ECO takes
  "spare_r0c4_low",
  "spare_r0c5_low",
  "spare_r1c4_low",
  "spare_r1c5_low",
  "spare_r2c1_low",
  "spare_r2c2_low",
  # nets that gain a spare's pin (the port also loses the kept tie) and are
  # routed again; some of their old vias may move to another access point of
  # the same pin
  "scan_2_678",
  "stat_ptr_err",
  "u_fmask_dec/_0478_",
  "u_meta_enc/_000_",
  "u_meta_enc/_001_",
  "u_meta_enc/_002_",
  "u_meta_enc/_003_",
  "u_meta_enc/_029_",
  "u_meta_enc/_030_",
  "u_meta_enc/_055_",
  "u_meta_enc/_056_",
  "u_meta_enc/_081_",
  "u_meta_enc/_082_",
  "u_meta_enc/_107_",
  "u_meta_enc/_108_",
  "u_req_gen/_05906_",
  "u_tile_ctl/_0012_",
]
reason = "the ECO's V1 vias onto M1 pins: every spare pin that it wires draws a new M1 enclosure, every pin that leaves a tie loses one, and the nets routed again for a new load may move vias to another access point of the same pin (eco/slice_eco_splice.tcl lists each via)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
