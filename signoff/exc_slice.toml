# Chamaeleon-EXC direction slice: implementation settings
include = "signoff/exc_slice.limits.toml"
design = "designs/exc_slice.json"

[files]
synth = "build/exc_slice/synth/synth.v"
def = "build/exc_slice/final/exc_slice.def"
gds = "build/exc_slice/final/exc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"
