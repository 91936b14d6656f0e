# Chamaeleon-EXC direction slice, speed grade at 1.25 GHz: implementation settings
include = "signoff/exc_slice_1g25.limits.toml"
design = "designs/exc_slice_1g25.json"

[files]
synth = "build/1g25/exc_slice/synth/synth.v"
def = "build/1g25/exc_slice/final/exc_slice.def"
gds = "build/1g25/exc_slice/final/exc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_slice_1g25.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_slice_1g25.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
