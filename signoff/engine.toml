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
# Shift mode only shifts the chains and is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its domain's reset chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after placement"

# Register interface
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = [
  "axil_awaddr[0]",
  "axil_awaddr[1]",
  "axil_araddr[0]",
  "axil_araddr[1]",
  "axil_wstrb[1]",
  "axil_wstrb[2]",
  "axil_wstrb[3]",
  "axil_wdata[4]",
  "axil_wdata[5]",
  "axil_wdata[6]",
  "axil_wdata[7]",
  "axil_wdata[8]",
  "axil_wdata[9]",
  "axil_wdata[10]",
  "axil_wdata[11]",
  "axil_wdata[12]",
  "axil_wdata[13]",
  "axil_wdata[14]",
  "axil_wdata[15]",
  "axil_wdata[16]",
  "axil_wdata[17]",
  "axil_wdata[18]",
  "axil_wdata[19]",
  "axil_wdata[20]",
  "axil_wdata[21]",
  "axil_wdata[22]",
  "axil_wdata[23]",
  "axil_wdata[24]",
  "axil_wdata[25]",
  "axil_wdata[26]",
  "axil_wdata[27]",
  "axil_wdata[28]",
  "axil_wdata[29]",
  "axil_wdata[30]",
  "axil_wdata[31]",
]
reason = "address bits 1 and 0 are ignored, and no register has a writable bit above bit 3, so write data bits 31 to 4 and the strobes of bytes 1 to 3 are not read (register map)"
