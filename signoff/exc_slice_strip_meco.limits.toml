# Chamaeleon-EXC direction slice, derivative for the 4.5:1 strip, revision B: the specification's limits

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

# the history memory as two 256x64 halves, 4 mW each
[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram_256x64 = 4.0

# Outline at 52% utilization: release 1.2 placed about 4,772 um2 of cells, taps and
# memories, and the two halves take the 256x128's area, so at most 9,180 um2 as at 1.2,
# for example 229 rows (61.83 um) by 148.176 um, 9,162 um2
[[goal]]
figure = "die_area_um2"
max = 9180

# Revision B changes the metal and via masks alone, on the element-gain ECO's layout
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "revision B is a metal-only change: spare cells are connected and nets rerouted, and every cell, its place and the fill stay as in the start layout"
