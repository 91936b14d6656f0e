# Chamaeleon-EXC top level, derivative for the 4.5:1 strip, revision B: implementation settings
include = "signoff/exc_top_strip_meco.limits.toml"
design = "designs/exc_top_strip_meco.json"
patience = 4
# axi_aclk is clk divided by two outside the block, so the two have a fixed phase
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/strip/repair_meco_top/synth/synth.v"
def = "build/strip/repair_meco_top/final/exc_top.def"
gds = "build/strip/repair_meco_top/final/exc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# The revision B slice stands in all eight positions, and its own run is exc_slice_strip_meco
[[macro]]
name = "exc_slice"
lef = "build/strip/revb_slice/views/exc_slice.lef"
gds = "build/strip/revb_slice/final/exc_slice.gds"
lib = { slow = "build/strip/revb_slice/views/exc_slice_slow.lib", typical = "build/strip/revb_slice/views/exc_slice_typ.lib", fast = "build/strip/revb_slice/views/exc_slice_fast.lib" }
report = "build/signoff/exc_slice_strip_meco/report.json"

# Revision B and then the clear-strobe repair start from the element-gain ECO's top
[frozen]
start = "build/strip/eco_top/final/exc_top.def"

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
# VDD: 39 bumps, 351 points
sources.VDD = [["M9", 31.900, 36.500], ["M9", 31.900, 42.500], ["M9", 31.900, 48.500], ["M9", 37.500, 36.500], ["M9", 37.500, 42.500], ["M9", 37.500, 48.500], ["M9", 43.100, 36.500], ["M9", 43.100, 42.500], ["M9", 43.100, 48.500], ["M9", 81.900, 36.500], ["M9", 81.900, 42.500], ["M9", 81.900, 48.500], ["M9", 87.500, 36.500], ["M9", 87.500, 42.500], ["M9", 87.500, 48.500], ["M9", 93.100, 36.500], ["M9", 93.100, 42.500], ["M9", 93.100, 48.500], ["M9", 131.900, 36.500], ["M9", 131.900, 42.500], ["M9", 131.900, 48.500], ["M9", 137.500, 36.500], ["M9", 137.500, 42.500], ["M9", 137.500, 48.500], ["M9", 143.100, 36.500], ["M9", 143.100, 42.500], ["M9", 143.100, 48.500], ["M9", 181.900, 36.500], ["M9", 181.900, 42.500], ["M9", 181.900, 48.500], ["M9", 187.500, 36.500], ["M9", 187.500, 42.500], ["M9", 187.500, 48.500], ["M9", 193.100, 36.500], ["M9", 193.100, 42.500], ["M9", 193.100, 48.500], ["M9", 231.900, 36.500], ["M9", 231.900, 42.500], ["M9", 231.900, 48.500], ["M9", 237.500, 36.500], ["M9", 237.500, 42.500], ["M9", 237.500, 48.500], ["M9", 243.100, 36.500], ["M9", 243.100, 42.500], ["M9", 243.100, 48.500], ["M9", 281.900, 36.500], ["M9", 281.900, 42.500], ["M9", 281.900, 48.500], ["M9", 287.500, 36.500], ["M9", 287.500, 42.500], ["M9", 287.500, 48.500], ["M9", 293.100, 36.500], ["M9", 293.100, 42.500], ["M9", 293.100, 48.500], ["M9", 331.900, 36.500], ["M9", 331.900, 42.500], ["M9", 331.900, 48.500], ["M9", 337.500, 36.500], ["M9", 337.500, 42.500], ["M9", 337.500, 48.500], ["M9", 343.100, 36.500], ["M9", 343.100, 42.500], ["M9", 343.100, 48.500], ["M9", 381.900, 36.500], ["M9", 381.900, 42.500], ["M9", 381.900, 48.500], ["M9", 387.500, 36.500], ["M9", 387.500, 42.500], ["M9", 387.500, 48.500], ["M9", 393.100, 36.500], ["M9", 393.100, 42.500], ["M9", 393.100, 48.500], ["M9", 431.900, 36.500], ["M9", 431.900, 42.500], ["M9", 431.900, 48.500], ["M9", 437.500, 36.500], ["M9", 437.500, 42.500], ["M9", 437.500, 48.500], ["M9", 443.100, 36.500], ["M9", 443.100, 42.500], ["M9", 443.100, 48.500], ["M9", 481.900, 36.500], ["M9", 481.900, 42.500], ["M9", 481.900, 48.500], ["M9", 487.500, 36.500], ["M9", 487.500, 42.500], ["M9", 487.500, 48.500], ["M9", 493.100, 36.500], ["M9", 493.100, 42.500], ["M9", 493.100, 48.500], ["M9", 531.900, 36.500], ["M9", 531.900, 42.500], ["M9", 531.900, 48.500], ["M9", 537.500, 36.500], ["M9", 537.500, 42.500], ["M9", 537.500, 48.500], ["M9", 543.100, 36.500], ["M9", 543.100, 42.500], ["M9", 543.100, 48.500], ["M9", 581.900, 36.500], ["M9", 581.900, 42.500], ["M9", 581.900, 48.500], ["M9", 587.500, 36.500], ["M9", 587.500, 42.500], ["M9", 587.500, 48.500], ["M9", 593.100, 36.500], ["M9", 593.100, 42.500], ["M9", 593.100, 48.500], ["M9", 631.900, 36.500], ["M9", 631.900, 42.500], ["M9", 631.900, 48.500], ["M9", 637.500, 36.500], ["M9", 637.500, 42.500], ["M9", 637.500, 48.500], ["M9", 643.100, 36.500], ["M9", 643.100, 42.500], ["M9", 643.100, 48.500], ["M9", 31.900, 86.500], ["M9", 31.900, 92.500], ["M9", 31.900, 98.500], ["M9", 37.500, 86.500], ["M9", 37.500, 92.500], ["M9", 37.500, 98.500], ["M9", 43.100, 86.500], ["M9", 43.100, 92.500], ["M9", 43.100, 98.500], ["M9", 81.900, 86.500], ["M9", 81.900, 92.500], ["M9", 81.900, 98.500], ["M9", 87.500, 86.500], ["M9", 87.500, 92.500], ["M9", 87.500, 98.500], ["M9", 93.100, 86.500], ["M9", 93.100, 92.500], ["M9", 93.100, 98.500], ["M9", 131.900, 86.500], ["M9", 131.900, 92.500], ["M9", 131.900, 98.500], ["M9", 137.500, 86.500], ["M9", 137.500, 92.500], ["M9", 137.500, 98.500], ["M9", 143.100, 86.500], ["M9", 143.100, 92.500], ["M9", 143.100, 98.500], ["M9", 181.900, 86.500], ["M9", 181.900, 92.500], ["M9", 181.900, 98.500], ["M9", 187.500, 86.500], ["M9", 187.500, 92.500], ["M9", 187.500, 98.500], ["M9", 193.100, 86.500], ["M9", 193.100, 92.500], ["M9", 193.100, 98.500], ["M9", 231.900, 86.500], ["M9", 231.900, 92.500], ["M9", 231.900, 98.500], ["M9", 237.500, 86.500], ["M9", 237.500, 92.500], ["M9", 237.500, 98.500], ["M9", 243.100, 86.500], ["M9", 243.100, 92.500], ["M9", 243.100, 98.500], ["M9", 281.900, 86.500], ["M9", 281.900, 92.500], ["M9", 281.900, 98.500], ["M9", 287.500, 86.500], ["M9", 287.500, 92.500], ["M9", 287.500, 98.500], ["M9", 293.100, 86.500], ["M9", 293.100, 92.500], ["M9", 293.100, 98.500], ["M9", 331.900, 86.500], ["M9", 331.900, 92.500], ["M9", 331.900, 98.500], ["M9", 337.500, 86.500], ["M9", 337.500, 92.500], ["M9", 337.500, 98.500], ["M9", 343.100, 86.500], ["M9", 343.100, 92.500], ["M9", 343.100, 98.500], ["M9", 381.900, 86.500], ["M9", 381.900, 92.500], ["M9", 381.900, 98.500], ["M9", 387.500, 86.500], ["M9", 387.500, 92.500], ["M9", 387.500, 98.500], ["M9", 393.100, 86.500], ["M9", 393.100, 92.500], ["M9", 393.100, 98.500], ["M9", 431.900, 86.500], ["M9", 431.900, 92.500], ["M9", 431.900, 98.500], ["M9", 437.500, 86.500], ["M9", 437.500, 92.500], ["M9", 437.500, 98.500], ["M9", 443.100, 86.500], ["M9", 443.100, 92.500], ["M9", 443.100, 98.500], ["M9", 481.900, 86.500], ["M9", 481.900, 92.500], ["M9", 481.900, 98.500], ["M9", 487.500, 86.500], ["M9", 487.500, 92.500], ["M9", 487.500, 98.500], ["M9", 493.100, 86.500], ["M9", 493.100, 92.500], ["M9", 493.100, 98.500], ["M9", 531.900, 86.500], ["M9", 531.900, 92.500], ["M9", 531.900, 98.500], ["M9", 537.500, 86.500], ["M9", 537.500, 92.500], ["M9", 537.500, 98.500], ["M9", 543.100, 86.500], ["M9", 543.100, 92.500], ["M9", 543.100, 98.500], ["M9", 581.900, 86.500], ["M9", 581.900, 92.500], ["M9", 581.900, 98.500], ["M9", 587.500, 86.500], ["M9", 587.500, 92.500], ["M9", 587.500, 98.500], ["M9", 593.100, 86.500], ["M9", 593.100, 92.500], ["M9", 593.100, 98.500], ["M9", 631.900, 86.500], ["M9", 631.900, 92.500], ["M9", 631.900, 98.500], ["M9", 637.500, 86.500], ["M9", 637.500, 92.500], ["M9", 637.500, 98.500], ["M9", 643.100, 86.500], ["M9", 643.100, 92.500], ["M9", 643.100, 98.500], ["M9", 31.900, 136.500], ["M9", 31.900, 142.500], ["M9", 31.900, 148.500], ["M9", 37.500, 136.500], ["M9", 37.500, 142.500], ["M9", 37.500, 148.500], ["M9", 43.100, 136.500], ["M9", 43.100, 142.500], ["M9", 43.100, 148.500], ["M9", 81.900, 136.500], ["M9", 81.900, 142.500], ["M9", 81.900, 148.500], ["M9", 87.500, 136.500], ["M9", 87.500, 142.500], ["M9", 87.500, 148.500], ["M9", 93.100, 136.500], ["M9", 93.100, 142.500], ["M9", 93.100, 148.500], ["M9", 131.900, 136.500], ["M9", 131.900, 142.500], ["M9", 131.900, 148.500], ["M9", 137.500, 136.500], ["M9", 137.500, 142.500], ["M9", 137.500, 148.500], ["M9", 143.100, 136.500], ["M9", 143.100, 142.500], ["M9", 143.100, 148.500], ["M9", 181.900, 136.500], ["M9", 181.900, 142.500], ["M9", 181.900, 148.500], ["M9", 187.500, 136.500], ["M9", 187.500, 142.500], ["M9", 187.500, 148.500], ["M9", 193.100, 136.500], ["M9", 193.100, 142.500], ["M9", 193.100, 148.500], ["M9", 231.900, 136.500], ["M9", 231.900, 142.500], ["M9", 231.900, 148.500], ["M9", 237.500, 136.500], ["M9", 237.500, 142.500], ["M9", 237.500, 148.500], ["M9", 243.100, 136.500], ["M9", 243.100, 142.500], ["M9", 243.100, 148.500], ["M9", 281.900, 136.500], ["M9", 281.900, 142.500], ["M9", 281.900, 148.500], ["M9", 287.500, 136.500], ["M9", 287.500, 142.500], ["M9", 287.500, 148.500], ["M9", 293.100, 136.500], ["M9", 293.100, 142.500], ["M9", 293.100, 148.500], ["M9", 331.900, 136.500], ["M9", 331.900, 142.500], ["M9", 331.900, 148.500], ["M9", 337.500, 136.500], ["M9", 337.500, 142.500], ["M9", 337.500, 148.500], ["M9", 343.100, 136.500], ["M9", 343.100, 142.500], ["M9", 343.100, 148.500], ["M9", 381.900, 136.500], ["M9", 381.900, 142.500], ["M9", 381.900, 148.500], ["M9", 387.500, 136.500], ["M9", 387.500, 142.500], ["M9", 387.500, 148.500], ["M9", 393.100, 136.500], ["M9", 393.100, 142.500], ["M9", 393.100, 148.500], ["M9", 431.900, 136.500], ["M9", 431.900, 142.500], ["M9", 431.900, 148.500], ["M9", 437.500, 136.500], ["M9", 437.500, 142.500], ["M9", 437.500, 148.500], ["M9", 443.100, 136.500], ["M9", 443.100, 142.500], ["M9", 443.100, 148.500], ["M9", 481.900, 136.500], ["M9", 481.900, 142.500], ["M9", 481.900, 148.500], ["M9", 487.500, 136.500], ["M9", 487.500, 142.500], ["M9", 487.500, 148.500], ["M9", 493.100, 136.500], ["M9", 493.100, 142.500], ["M9", 493.100, 148.500], ["M9", 531.900, 136.500], ["M9", 531.900, 142.500], ["M9", 531.900, 148.500], ["M9", 537.500, 136.500], ["M9", 537.500, 142.500], ["M9", 537.500, 148.500], ["M9", 543.100, 136.500], ["M9", 543.100, 142.500], ["M9", 543.100, 148.500], ["M9", 581.900, 136.500], ["M9", 581.900, 142.500], ["M9", 581.900, 148.500], ["M9", 587.500, 136.500], ["M9", 587.500, 142.500], ["M9", 587.500, 148.500], ["M9", 593.100, 136.500], ["M9", 593.100, 142.500], ["M9", 593.100, 148.500], ["M9", 631.900, 136.500], ["M9", 631.900, 142.500], ["M9", 631.900, 148.500], ["M9", 637.500, 136.500], ["M9", 637.500, 142.500], ["M9", 637.500, 148.500], ["M9", 643.100, 136.500], ["M9", 643.100, 142.500], ["M9", 643.100, 148.500]]
# VSS: 39 bumps, 351 points
sources.VSS = [["M9", 6.900, 11.500], ["M9", 6.900, 17.500], ["M9", 6.900, 23.500], ["M9", 12.500, 11.500], ["M9", 12.500, 17.500], ["M9", 12.500, 23.500], ["M9", 18.100, 11.500], ["M9", 18.100, 17.500], ["M9", 18.100, 23.500], ["M9", 56.900, 11.500], ["M9", 56.900, 17.500], ["M9", 56.900, 23.500], ["M9", 62.500, 11.500], ["M9", 62.500, 17.500], ["M9", 62.500, 23.500], ["M9", 68.100, 11.500], ["M9", 68.100, 17.500], ["M9", 68.100, 23.500], ["M9", 106.900, 11.500], ["M9", 106.900, 17.500], ["M9", 106.900, 23.500], ["M9", 112.500, 11.500], ["M9", 112.500, 17.500], ["M9", 112.500, 23.500], ["M9", 118.100, 11.500], ["M9", 118.100, 17.500], ["M9", 118.100, 23.500], ["M9", 156.900, 11.500], ["M9", 156.900, 17.500], ["M9", 156.900, 23.500], ["M9", 162.500, 11.500], ["M9", 162.500, 17.500], ["M9", 162.500, 23.500], ["M9", 168.100, 11.500], ["M9", 168.100, 17.500], ["M9", 168.100, 23.500], ["M9", 206.900, 11.500], ["M9", 206.900, 17.500], ["M9", 206.900, 23.500], ["M9", 212.500, 11.500], ["M9", 212.500, 17.500], ["M9", 212.500, 23.500], ["M9", 218.100, 11.500], ["M9", 218.100, 17.500], ["M9", 218.100, 23.500], ["M9", 256.900, 11.500], ["M9", 256.900, 17.500], ["M9", 256.900, 23.500], ["M9", 262.500, 11.500], ["M9", 262.500, 17.500], ["M9", 262.500, 23.500], ["M9", 268.100, 11.500], ["M9", 268.100, 17.500], ["M9", 268.100, 23.500], ["M9", 306.900, 11.500], ["M9", 306.900, 17.500], ["M9", 306.900, 23.500], ["M9", 312.500, 11.500], ["M9", 312.500, 17.500], ["M9", 312.500, 23.500], ["M9", 318.100, 11.500], ["M9", 318.100, 17.500], ["M9", 318.100, 23.500], ["M9", 356.900, 11.500], ["M9", 356.900, 17.500], ["M9", 356.900, 23.500], ["M9", 362.500, 11.500], ["M9", 362.500, 17.500], ["M9", 362.500, 23.500], ["M9", 368.100, 11.500], ["M9", 368.100, 17.500], ["M9", 368.100, 23.500], ["M9", 406.900, 11.500], ["M9", 406.900, 17.500], ["M9", 406.900, 23.500], ["M9", 412.500, 11.500], ["M9", 412.500, 17.500], ["M9", 412.500, 23.500], ["M9", 418.100, 11.500], ["M9", 418.100, 17.500], ["M9", 418.100, 23.500], ["M9", 456.900, 11.500], ["M9", 456.900, 17.500], ["M9", 456.900, 23.500], ["M9", 462.500, 11.500], ["M9", 462.500, 17.500], ["M9", 462.500, 23.500], ["M9", 468.100, 11.500], ["M9", 468.100, 17.500], ["M9", 468.100, 23.500], ["M9", 506.900, 11.500], ["M9", 506.900, 17.500], ["M9", 506.900, 23.500], ["M9", 512.500, 11.500], ["M9", 512.500, 17.500], ["M9", 512.500, 23.500], ["M9", 518.100, 11.500], ["M9", 518.100, 17.500], ["M9", 518.100, 23.500], ["M9", 556.900, 11.500], ["M9", 556.900, 17.500], ["M9", 556.900, 23.500], ["M9", 562.500, 11.500], ["M9", 562.500, 17.500], ["M9", 562.500, 23.500], ["M9", 568.100, 11.500], ["M9", 568.100, 17.500], ["M9", 568.100, 23.500], ["M9", 606.900, 11.500], ["M9", 606.900, 17.500], ["M9", 606.900, 23.500], ["M9", 612.500, 11.500], ["M9", 612.500, 17.500], ["M9", 612.500, 23.500], ["M9", 618.100, 11.500], ["M9", 618.100, 17.500], ["M9", 618.100, 23.500], ["M9", 6.900, 61.500], ["M9", 6.900, 67.500], ["M9", 6.900, 73.500], ["M9", 12.500, 61.500], ["M9", 12.500, 67.500], ["M9", 12.500, 73.500], ["M9", 18.100, 61.500], ["M9", 18.100, 67.500], ["M9", 18.100, 73.500], ["M9", 56.900, 61.500], ["M9", 56.900, 67.500], ["M9", 56.900, 73.500], ["M9", 62.500, 61.500], ["M9", 62.500, 67.500], ["M9", 62.500, 73.500], ["M9", 68.100, 61.500], ["M9", 68.100, 67.500], ["M9", 68.100, 73.500], ["M9", 106.900, 61.500], ["M9", 106.900, 67.500], ["M9", 106.900, 73.500], ["M9", 112.500, 61.500], ["M9", 112.500, 67.500], ["M9", 112.500, 73.500], ["M9", 118.100, 61.500], ["M9", 118.100, 67.500], ["M9", 118.100, 73.500], ["M9", 156.900, 61.500], ["M9", 156.900, 67.500], ["M9", 156.900, 73.500], ["M9", 162.500, 61.500], ["M9", 162.500, 67.500], ["M9", 162.500, 73.500], ["M9", 168.100, 61.500], ["M9", 168.100, 67.500], ["M9", 168.100, 73.500], ["M9", 206.900, 61.500], ["M9", 206.900, 67.500], ["M9", 206.900, 73.500], ["M9", 212.500, 61.500], ["M9", 212.500, 67.500], ["M9", 212.500, 73.500], ["M9", 218.100, 61.500], ["M9", 218.100, 67.500], ["M9", 218.100, 73.500], ["M9", 256.900, 61.500], ["M9", 256.900, 67.500], ["M9", 256.900, 73.500], ["M9", 262.500, 61.500], ["M9", 262.500, 67.500], ["M9", 262.500, 73.500], ["M9", 268.100, 61.500], ["M9", 268.100, 67.500], ["M9", 268.100, 73.500], ["M9", 306.900, 61.500], ["M9", 306.900, 67.500], ["M9", 306.900, 73.500], ["M9", 312.500, 61.500], ["M9", 312.500, 67.500], ["M9", 312.500, 73.500], ["M9", 318.100, 61.500], ["M9", 318.100, 67.500], ["M9", 318.100, 73.500], ["M9", 356.900, 61.500], ["M9", 356.900, 67.500], ["M9", 356.900, 73.500], ["M9", 362.500, 61.500], ["M9", 362.500, 67.500], ["M9", 362.500, 73.500], ["M9", 368.100, 61.500], ["M9", 368.100, 67.500], ["M9", 368.100, 73.500], ["M9", 406.900, 61.500], ["M9", 406.900, 67.500], ["M9", 406.900, 73.500], ["M9", 412.500, 61.500], ["M9", 412.500, 67.500], ["M9", 412.500, 73.500], ["M9", 418.100, 61.500], ["M9", 418.100, 67.500], ["M9", 418.100, 73.500], ["M9", 456.900, 61.500], ["M9", 456.900, 67.500], ["M9", 456.900, 73.500], ["M9", 462.500, 61.500], ["M9", 462.500, 67.500], ["M9", 462.500, 73.500], ["M9", 468.100, 61.500], ["M9", 468.100, 67.500], ["M9", 468.100, 73.500], ["M9", 506.900, 61.500], ["M9", 506.900, 67.500], ["M9", 506.900, 73.500], ["M9", 512.500, 61.500], ["M9", 512.500, 67.500], ["M9", 512.500, 73.500], ["M9", 518.100, 61.500], ["M9", 518.100, 67.500], ["M9", 518.100, 73.500], ["M9", 556.900, 61.500], ["M9", 556.900, 67.500], ["M9", 556.900, 73.500], ["M9", 562.500, 61.500], ["M9", 562.500, 67.500], ["M9", 562.500, 73.500], ["M9", 568.100, 61.500], ["M9", 568.100, 67.500], ["M9", 568.100, 73.500], ["M9", 606.900, 61.500], ["M9", 606.900, 67.500], ["M9", 606.900, 73.500], ["M9", 612.500, 61.500], ["M9", 612.500, 67.500], ["M9", 612.500, 73.500], ["M9", 618.100, 61.500], ["M9", 618.100, 67.500], ["M9", 618.100, 73.500], ["M9", 6.900, 111.500], ["M9", 6.900, 117.500], ["M9", 6.900, 123.500], ["M9", 12.500, 111.500], ["M9", 12.500, 117.500], ["M9", 12.500, 123.500], ["M9", 18.100, 111.500], ["M9", 18.100, 117.500], ["M9", 18.100, 123.500], ["M9", 56.900, 111.500], ["M9", 56.900, 117.500], ["M9", 56.900, 123.500], ["M9", 62.500, 111.500], ["M9", 62.500, 117.500], ["M9", 62.500, 123.500], ["M9", 68.100, 111.500], ["M9", 68.100, 117.500], ["M9", 68.100, 123.500], ["M9", 106.900, 111.500], ["M9", 106.900, 117.500], ["M9", 106.900, 123.500], ["M9", 112.500, 111.500], ["M9", 112.500, 117.500], ["M9", 112.500, 123.500], ["M9", 118.100, 111.500], ["M9", 118.100, 117.500], ["M9", 118.100, 123.500], ["M9", 156.900, 111.500], ["M9", 156.900, 117.500], ["M9", 156.900, 123.500], ["M9", 162.500, 111.500], ["M9", 162.500, 117.500], ["M9", 162.500, 123.500], ["M9", 168.100, 111.500], ["M9", 168.100, 117.500], ["M9", 168.100, 123.500], ["M9", 206.900, 111.500], ["M9", 206.900, 117.500], ["M9", 206.900, 123.500], ["M9", 212.500, 111.500], ["M9", 212.500, 117.500], ["M9", 212.500, 123.500], ["M9", 218.100, 111.500], ["M9", 218.100, 117.500], ["M9", 218.100, 123.500], ["M9", 256.900, 111.500], ["M9", 256.900, 117.500], ["M9", 256.900, 123.500], ["M9", 262.500, 111.500], ["M9", 262.500, 117.500], ["M9", 262.500, 123.500], ["M9", 268.100, 111.500], ["M9", 268.100, 117.500], ["M9", 268.100, 123.500], ["M9", 306.900, 111.500], ["M9", 306.900, 117.500], ["M9", 306.900, 123.500], ["M9", 312.500, 111.500], ["M9", 312.500, 117.500], ["M9", 312.500, 123.500], ["M9", 318.100, 111.500], ["M9", 318.100, 117.500], ["M9", 318.100, 123.500], ["M9", 356.900, 111.500], ["M9", 356.900, 117.500], ["M9", 356.900, 123.500], ["M9", 362.500, 111.500], ["M9", 362.500, 117.500], ["M9", 362.500, 123.500], ["M9", 368.100, 111.500], ["M9", 368.100, 117.500], ["M9", 368.100, 123.500], ["M9", 406.900, 111.500], ["M9", 406.900, 117.500], ["M9", 406.900, 123.500], ["M9", 412.500, 111.500], ["M9", 412.500, 117.500], ["M9", 412.500, 123.500], ["M9", 418.100, 111.500], ["M9", 418.100, 117.500], ["M9", 418.100, 123.500], ["M9", 456.900, 111.500], ["M9", 456.900, 117.500], ["M9", 456.900, 123.500], ["M9", 462.500, 111.500], ["M9", 462.500, 117.500], ["M9", 462.500, 123.500], ["M9", 468.100, 111.500], ["M9", 468.100, 117.500], ["M9", 468.100, 123.500], ["M9", 506.900, 111.500], ["M9", 506.900, 117.500], ["M9", 506.900, 123.500], ["M9", 512.500, 111.500], ["M9", 512.500, 117.500], ["M9", 512.500, 123.500], ["M9", 518.100, 111.500], ["M9", 518.100, 117.500], ["M9", 518.100, 123.500], ["M9", 556.900, 111.500], ["M9", 556.900, 117.500], ["M9", 556.900, 123.500], ["M9", 562.500, 111.500], ["M9", 562.500, 117.500], ["M9", 562.500, 123.500], ["M9", 568.100, 111.500], ["M9", 568.100, 117.500], ["M9", 568.100, 123.500], ["M9", 606.900, 111.500], ["M9", 606.900, 117.500], ["M9", 606.900, 123.500], ["M9", 612.500, 111.500], ["M9", 612.500, 117.500], ["M9", 612.500, 123.500], ["M9", 618.100, 111.500], ["M9", 618.100, 117.500], ["M9", 618.100, 123.500]]
