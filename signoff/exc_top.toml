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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clk and axi_aclk, open in the low phase of the launching clock"


[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, and the interface ignores address bits [1:0]"

# The top's static drop is fed from the bumps on M9, not from every strap
[power]
# Bump feed points, written by scripts/bump_sources.py from the top's final DEF
# VDD: 40 bumps
sources.VDD = [["M9", 16.800, 19.000], ["M9", 16.800, 25.000], ["M9", 16.800, 31.000], ["M9", 68.000, 19.000], ["M9", 68.000, 25.000], ["M9", 68.000, 31.000], ["M9", 119.200, 19.000], ["M9", 119.200, 25.000], ["M9", 119.200, 31.000], ["M9", 170.400, 19.000], ["M9", 170.400, 25.000], ["M9", 170.400, 31.000], ["M9", 221.600, 19.000], ["M9", 221.600, 25.000], ["M9", 221.600, 31.000], ["M9", 272.800, 19.000], ["M9", 272.800, 25.000], ["M9", 272.800, 31.000], ["M9", 324.000, 19.000], ["M9", 324.000, 25.000], ["M9", 324.000, 31.000], ["M9", 375.200, 19.000], ["M9", 375.200, 25.000], ["M9", 375.200, 31.000], ["M9", 426.400, 19.000], ["M9", 426.400, 25.000], ["M9", 426.400, 31.000], ["M9", 477.600, 19.000], ["M9", 477.600, 25.000], ["M9", 477.600, 31.000], ["M9", 16.800, 69.000], ["M9", 16.800, 75.000], ["M9", 16.800, 81.000], ["M9", 68.000, 69.000], ["M9", 68.000, 75.000], ["M9", 68.000, 81.000], ["M9", 119.200, 69.000], ["M9", 119.200, 75.000], ["M9", 119.200, 81.000], ["M9", 170.400, 69.000], ["M9", 170.400, 75.000], ["M9", 170.400, 81.000], ["M9", 221.600, 69.000], ["M9", 221.600, 75.000], ["M9", 221.600, 81.000], ["M9", 272.800, 69.000], ["M9", 272.800, 75.000], ["M9", 272.800, 81.000], ["M9", 324.000, 69.000], ["M9", 324.000, 75.000], ["M9", 324.000, 81.000], ["M9", 375.200, 69.000], ["M9", 375.200, 75.000], ["M9", 375.200, 81.000], ["M9", 426.400, 69.000], ["M9", 426.400, 75.000], ["M9", 426.400, 81.000], ["M9", 477.600, 69.000], ["M9", 477.600, 75.000], ["M9", 477.600, 81.000], ["M9", 16.800, 119.000], ["M9", 16.800, 125.000], ["M9", 16.800, 131.000], ["M9", 68.000, 119.000], ["M9", 68.000, 125.000], ["M9", 68.000, 131.000], ["M9", 119.200, 119.000], ["M9", 119.200, 125.000], ["M9", 119.200, 131.000], ["M9", 170.400, 119.000], ["M9", 170.400, 125.000], ["M9", 170.400, 131.000], ["M9", 221.600, 119.000], ["M9", 221.600, 125.000], ["M9", 221.600, 131.000], ["M9", 272.800, 119.000], ["M9", 272.800, 125.000], ["M9", 272.800, 131.000], ["M9", 324.000, 119.000], ["M9", 324.000, 125.000], ["M9", 324.000, 131.000], ["M9", 375.200, 119.000], ["M9", 375.200, 125.000], ["M9", 375.200, 131.000], ["M9", 426.400, 119.000], ["M9", 426.400, 125.000], ["M9", 426.400, 131.000], ["M9", 477.600, 119.000], ["M9", 477.600, 125.000], ["M9", 477.600, 131.000], ["M9", 16.800, 169.000], ["M9", 16.800, 175.000], ["M9", 16.800, 181.000], ["M9", 68.000, 169.000], ["M9", 68.000, 175.000], ["M9", 68.000, 181.000], ["M9", 119.200, 169.000], ["M9", 119.200, 175.000], ["M9", 119.200, 181.000], ["M9", 170.400, 169.000], ["M9", 170.400, 175.000], ["M9", 170.400, 181.000], ["M9", 221.600, 169.000], ["M9", 221.600, 175.000], ["M9", 221.600, 181.000], ["M9", 272.800, 169.000], ["M9", 272.800, 175.000], ["M9", 272.800, 181.000], ["M9", 324.000, 169.000], ["M9", 324.000, 175.000], ["M9", 324.000, 181.000], ["M9", 375.200, 169.000], ["M9", 375.200, 175.000], ["M9", 375.200, 181.000], ["M9", 426.400, 169.000], ["M9", 426.400, 175.000], ["M9", 426.400, 181.000], ["M9", 477.600, 169.000], ["M9", 477.600, 175.000], ["M9", 477.600, 181.000]]
# VSS: 36 bumps
sources.VSS = [["M9", 55.200, 44.000], ["M9", 55.200, 50.000], ["M9", 55.200, 56.000], ["M9", 106.400, 44.000], ["M9", 106.400, 50.000], ["M9", 106.400, 56.000], ["M9", 157.600, 44.000], ["M9", 157.600, 50.000], ["M9", 157.600, 56.000], ["M9", 208.800, 44.000], ["M9", 208.800, 50.000], ["M9", 208.800, 56.000], ["M9", 260.000, 44.000], ["M9", 260.000, 50.000], ["M9", 260.000, 56.000], ["M9", 311.200, 44.000], ["M9", 311.200, 50.000], ["M9", 311.200, 56.000], ["M9", 362.400, 44.000], ["M9", 362.400, 50.000], ["M9", 362.400, 56.000], ["M9", 388.000, 44.000], ["M9", 388.000, 50.000], ["M9", 388.000, 56.000], ["M9", 439.200, 44.000], ["M9", 439.200, 50.000], ["M9", 439.200, 56.000], ["M9", 55.200, 94.000], ["M9", 55.200, 100.000], ["M9", 55.200, 106.000], ["M9", 106.400, 94.000], ["M9", 106.400, 100.000], ["M9", 106.400, 106.000], ["M9", 157.600, 94.000], ["M9", 157.600, 100.000], ["M9", 157.600, 106.000], ["M9", 208.800, 94.000], ["M9", 208.800, 100.000], ["M9", 208.800, 106.000], ["M9", 260.000, 94.000], ["M9", 260.000, 100.000], ["M9", 260.000, 106.000], ["M9", 311.200, 94.000], ["M9", 311.200, 100.000], ["M9", 311.200, 106.000], ["M9", 362.400, 94.000], ["M9", 362.400, 100.000], ["M9", 362.400, 106.000], ["M9", 388.000, 94.000], ["M9", 388.000, 100.000], ["M9", 388.000, 106.000], ["M9", 439.200, 94.000], ["M9", 439.200, 100.000], ["M9", 439.200, 106.000], ["M9", 55.200, 144.000], ["M9", 55.200, 150.000], ["M9", 55.200, 156.000], ["M9", 106.400, 144.000], ["M9", 106.400, 150.000], ["M9", 106.400, 156.000], ["M9", 157.600, 144.000], ["M9", 157.600, 150.000], ["M9", 157.600, 156.000], ["M9", 208.800, 144.000], ["M9", 208.800, 150.000], ["M9", 208.800, 156.000], ["M9", 260.000, 144.000], ["M9", 260.000, 150.000], ["M9", 260.000, 156.000], ["M9", 311.200, 144.000], ["M9", 311.200, 150.000], ["M9", 311.200, 156.000], ["M9", 362.400, 144.000], ["M9", 362.400, 150.000], ["M9", 362.400, 156.000], ["M9", 388.000, 144.000], ["M9", 388.000, 150.000], ["M9", 388.000, 156.000], ["M9", 439.200, 144.000], ["M9", 439.200, 150.000], ["M9", 439.200, 156.000], ["M9", 55.200, 194.000], ["M9", 55.200, 200.000], ["M9", 55.200, 206.000], ["M9", 106.400, 194.000], ["M9", 106.400, 200.000], ["M9", 106.400, 206.000], ["M9", 157.600, 194.000], ["M9", 157.600, 200.000], ["M9", 157.600, 206.000], ["M9", 208.800, 194.000], ["M9", 208.800, 200.000], ["M9", 208.800, 206.000], ["M9", 260.000, 194.000], ["M9", 260.000, 200.000], ["M9", 260.000, 206.000], ["M9", 311.200, 194.000], ["M9", 311.200, 200.000], ["M9", 311.200, 206.000], ["M9", 362.400, 194.000], ["M9", 362.400, 200.000], ["M9", 362.400, 206.000], ["M9", 388.000, 194.000], ["M9", 388.000, 200.000], ["M9", 388.000, 206.000], ["M9", 439.200, 194.000], ["M9", 439.200, 200.000], ["M9", 439.200, 206.000]]
