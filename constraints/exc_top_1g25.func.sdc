# Top level of the speed grade at 1.25 GHz, functional mode

# Clocks
# axi_aclk is clk divided by two in the chip's clock generator, outside the block, so it has its own source
# here. Both rise at 0, and the two are timed together.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name axi_aclk -period 1600 -waveform {0 800} [get_ports axi_aclk]
# Synthesis may add a margin to setup, for the band's wires and the variation on the trees' 500 ps of
# insertion delay, which its estimate leaves out
set setup_uncertainty [expr {30 + ([info exists ::synth_setup_margin] ? $::synth_setup_margin : 0)}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The chip may deliver the two clock pins up to 50 ps apart, so paths between the clocks carry that on top
# of the 30 ps and 8 ps.
foreach {from to} {clk axi_aclk axi_aclk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + 50}]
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
# Scan shift and test mode are held off, so functional timing sees the gates' enables and the live memories.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# West-edge ports, resets and test
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {wgt_* slot_strobe cap_* rst_n scan_* test_mode}]
set outputs [get_ports -filter "direction == output" {wgt_* cap_* scan_*}]
set_input_delay {*}$outside -max 360 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
# scan_en is held at 0 above, so no flip-flop selects its scan input in this mode: the scan ports' setup
# paths are timed in shift alone, and their hold checks stay. The equivalence of the netlist with the RTL,
# which reads no scan input and ties every scan output low, holds with scan_en at 0, and a scan output feeds
# the next block's scan input, which that block's own scan_en deselects alike.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# AXI4-Lite, east edge
set outside [at_mean_arrival axi_aclk]
set inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 640 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 640 $outputs
set_output_delay {*}$outside -min 0 $outputs
