# Direction slice routing

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

set ::clock_tree_built 1
set layout_sdc $::env(LAYOUT_SDC)
open_stage $::env(CLOCK_DB) $timing_corners $layout_sdc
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
repair_design
repair_setup_margin_then $setup_margin -setup
detailed_placement
check_placement
route_globally -end_incremental
report_stage_timing 5_global

# Route in detail, then repair hold on extracted wires, which the global routes read
# worse than they are
detailed_route -output_drc $results/reports/drc.rpt -verbose 1
repair_routed_timing -skip_design -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Stop on what the router leaves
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
