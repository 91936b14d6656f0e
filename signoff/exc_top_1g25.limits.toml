# Chamaeleon-EXC top level, speed grade at 1.25 GHz: the specification's limits

kind = "block"
kit = "asap7"

# planned 14,000 cells of its own; ceiling twice that
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weights and strobe in, caps out, west edge: 45% and 50% of the period
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, east edge, 640 ps of the 1.6 ns period both ways
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# strobe, core reset and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.4]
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

# 3% static drop shared between levels: 2.0% here, 1.0% in the slice
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power at 1.25 times the access rate of 1.0 GHz
[power.macro_mw]
fakeram_256x64 = 5.0

# 2,184 vectors in 224 us at 1.25 GHz: at most 128.2 cycles a vector
[[goal]]
figure = "bench_vector_cycles"
max = 128.2

# Outline about 4.5:1: the derivative's four columns, channels, head and tail (about 69.6 um
# beside the slices) with slices of about 158 to 162 um, about 703 to 718 x 152.8 um
# (107,500 to 109,800 um2, 4.6:1 to 4.7:1)
[[goal]]
figure = "die_area_um2"
max = 111000
