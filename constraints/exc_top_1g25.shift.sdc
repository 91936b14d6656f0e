# Top level of the speed grade at 1.25 GHz, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The chip may deliver the two clock pins up to 50 ps apart, so paths between the clocks carry that on top
# of the 30 ps and 8 ps.
foreach {from to} {clk axi_aclk axi_aclk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 80
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 58
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The cap banks have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Every flip-flop shifts, the clock gates are open and the memories are disabled.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on clk
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {wgt_* slot_strobe cap_* rst_n scan_* test_mode}]
set outputs [get_ports -filter "direction == output" {wgt_* cap_* scan_*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Ports on axi_aclk
set outside [at_mean_arrival axi_aclk]
set inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
