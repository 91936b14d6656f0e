# Chamaeleon-EXC direction slice, speed grade at 1.25 GHz: the specification's limits

kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling twice that
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% static drop shared between levels: 1.0% here, 2.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power at 1.25 times the access rate of 1.0 GHz
[power.macro_mw]
fakeram7_128x64 = 3.75
fakeram_256x64 = 5.0

# Outline at 52% utilization with the gain logic in the RTL: the derivative's slice placed
# about 4,825 um2 of cells, taps and memories (52.66% of 9,162 um2), and the gain added
# 269 um2 of cells, so about 9,800 um2 before sizing for 800 ps: 229 rows (61.83 um) by
# about 158 to 162 um, or 239 rows where the top would pass 4.7:1
[[goal]]
figure = "die_area_um2"
max = 10100
