# Chamaeleon-EXC direction slice: the specification's limits

kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling twice that
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% static drop shared between levels: 0.75% here, 2.25% at the top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram_256x128 = 6.0

# Outline at 52% utilization. Release 1.0 sized it from the cells after the scan swap
# (3,253 um2) and the two memories (1,766 um2): 106.704 x 90.720 um, 9,680 um2. Clock gating
# took out about 4,100 multiplexer cells, and release 1.1 placed about 4,772 um2 of cells,
# taps and memories in that outline, 49.3%. Over 0.52 they need at most 9,180 um2, for
# example 319 rows (86.13 um, the lowest that keeps the top's bump rows) by 106.272 um
[[goal]]
figure = "die_area_um2"
max = 9180
