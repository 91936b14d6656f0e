# Chamaeleon-EXC direction slice, derivative for the 4.5:1 strip, ECO design: implementation settings
include = ["signoff/exc_slice_strip.limits.toml", "signoff/exc_slice_strip_eco.removed.toml"]
design = "designs/exc_slice_strip_eco.json"

[files]
synth = "build/strip/eco_slice/synth/synth.v"
def = "build/strip/eco_slice/final/exc_slice.def"
gds = "build/strip/eco_slice/final/exc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_slice_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_slice_strip.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# One ECO slice serves all eight positions, so it keeps the frozen slice's outline and pins
[frozen]
start = "build/strip/exc_slice/final/exc_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# the history memory's halves, and the spine's cap banks in the top's bench that tests this slice
[[macro]]
name = "fakeram_256x64"

# The slice's share of the column-register-to-slice path, both ways
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
