# Chamaeleon-EXC top level, derivative for the 4.5:1 strip, revision B: the specification's limits

kind = "block"
kit = "asap7"

# planned 14,000 cells of its own; ceiling twice that
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weights and strobe in, caps out, west edge
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, east edge, 800 ps of the 2 ns period both ways
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# strobe, core reset and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# 3% static drop shared between levels: 2.25% here, 0.75% in the slice
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0

# 2,184 vectors in 280 us at 1.0 GHz: at most 128.2 cycles a vector
[[goal]]
figure = "bench_vector_cycles"
max = 128.2

# Outline about 4.5:1: four columns of two slices of 148.176 x 61.83 um at 52%, channels
# within 10 um, release 1.2's band of 106 rows along the longer strip, and the head's and
# tail's 1.2 areas over the lower top, about 664 x 152.8 um (101,500 um2, 4.35:1)
[[goal]]
figure = "die_area_um2"
max = 103000

# Revision B changes the metal and via masks alone, on the element-gain ECO's layout
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "revision B is a metal-only change: spare cells are connected and nets rerouted, and every cell, its place and the fill stay as in the start layout"
