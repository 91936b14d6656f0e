# Chamaeleon-EXC top level: implementation settings
include = "signoff/exc_top.limits.toml"
design = "design.json"
patience = 4
# axi_aclk is clk divided by two outside the block, so the two have a fixed phase
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/exc_top/synth/synth.v"
def = "build/exc_top/final/exc_top.def"
gds = "build/exc_top/final/exc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "exc_slice"
lef = "build/exc_slice/views/exc_slice.lef"
gds = "build/exc_slice/final/exc_slice.gds"
lib = { slow = "build/exc_slice/views/exc_slice_slow.lib", typical = "build/exc_slice/views/exc_slice_typ.lib", fast = "build/exc_slice/views/exc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"
