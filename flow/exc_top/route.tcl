# Top level routing

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

set ::clock_tree_built 1
set layout_sdc $::env(LAYOUT_SDC)
open_stage $::env(CLOCK_DB) $timing_corners $layout_sdc
if {[info exists layout_max_transition]} { set_max_transition $layout_max_transition [current_design] }
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
file mkdir $results/reports

# Route globally
route_globally -congestion_report_file $results/reports/congestion.rpt
check_antennas -report_file $results/reports/antenna_global.rpt

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental

# Balance the transfer again on the routes, which make the clk trunk to the tail
# slower than the estimate behind the tree. Hold waits for the extracted wires: on the
# global routes the band's paths from the slices read up to 50 ps worse than after the
# tree, which would buffer paths that the extraction finds met.
balance_transfer -global_routing
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}
repair_setup_margin_then 0 -setup
join_fences
detailed_placement
check_placement
route_globally -end_incremental
report_stage_timing 5_global

# Route in detail
detailed_route -output_drc $results/reports/drc.rpt -verbose 1

# Balance the transfer once more on extracted wires, on which the clk trunk to the
# tail came out faster than on the global routes, and route the change
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
global_route -start_incremental
balance_transfer ""
detailed_placement
route_globally -end_incremental
detailed_route -output_drc $results/reports/drc.rpt -verbose 1

# Repair hold, the transfer's for the first time now that its root is balanced for the
# last time, and stop on what the router leaves. Slew and capacitance are repaired here too
# only where the settings ask for it.
if {![info exists routed_design_repair]} { set routed_design_repair -skip_design }
set west_inputs [get_ports -filter "direction == input" {wgt_* slot_strobe cap_* rst_n scan_* test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra $west_inputs
widen_transfer_hold $transfer_extraction_gap
repair_routed_timing {*}$routed_design_repair -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_input_delay {*}[at_mean_arrival clk] -min 0 $west_inputs

# Take out the transfer's hold buffers that the repair's whole steps left to spare, on
# freshly extracted wires, and route the joined nets
extract_parasitics -for_timing
global_route -start_incremental
if {[trim_transfer_hold $transfer_trim_margin fast]} {
  detailed_placement
  route_globally -end_incremental
  detailed_route -output_drc $results/reports/drc.rpt -verbose 1

  # Repair again what the routes of the joined nets leave short, to the sign-off's zero
  # with the smaller margin
  repair_routed_timing {*}$routed_design_repair -hold_margin $last_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  extract_parasitics -for_timing
} else {
  route_globally -end_incremental
}
narrow_transfer_hold
report_stage_timing 5_route
report_transfer 5_route
report_port_spread route clk {scan_en test_mode} $port_spread_bound
set markers [router_markers $results/reports/drc_left.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set opens [check_wiring]
save_stage 5_route
if {$markers || $antennas || $opens} {
  error "route: $markers router markers, $antennas antenna faults and $opens wiring faults left"
}

# Fill every gap in the rows, keeping the taps
filler_placement $filler_cells
global_connect
check_placement
check_supplies
save_stage 6_final
