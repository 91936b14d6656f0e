# Chamaeleon-EXC direction slice, derivative for the 4.5:1 strip, revision B: implementation settings
include = "signoff/exc_slice_strip_meco.limits.toml"
design = "designs/exc_slice_strip_meco.json"

[files]
synth = "build/strip/revb_slice/synth/synth.v"
def = "build/strip/revb_slice/final/exc_slice.def"
gds = "build/strip/revb_slice/final/exc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_slice_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_slice_strip.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Revision B starts from the element-gain ECO's slice, and one revision B slice serves all eight positions
[frozen]
start = "build/strip/eco_slice/final/exc_slice.def"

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
