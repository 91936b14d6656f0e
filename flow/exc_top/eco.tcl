# Top level timing ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco.tcl

set ::clock_tree_built 1
set final $::env(FINAL)
open_stage $final/$design.odb $timing_corners $::env(LAYOUT_SDC)
set_dont_use $dont_use_cells
foreach corner $timing_corners {
  read_spef -corner $corner $final/${design}_$corner.spef
}
file mkdir $results/reports

# Clear the layout of an earlier round
foreach old [glob -nocomplain $results/$design.*] { file delete $old }

# Stop when both corners meet timing
if {![timing_fails "routed"]} {
  puts "eco: nothing fails, so nothing is changed or written"
  exit
}

# Record the cells and the pins of every net
set masters [cell_masters]
set pins [net_pins]

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin $routed_hold_margin
report_changes $masters

# Legalize the new and resized cells around the others
set held [hold_unchanged $masters]
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set changed [changed_nets $pins]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] nets to route again"

# Route again and stop on what the router leaves
route_globally -end_incremental
detailed_route -output_drc $results/reports/drc.rpt -verbose 1
set markers [router_markers $results/reports/drc_left.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set opens [check_wiring]
if {$markers || $antennas || $opens} {
  error "eco: $markers router markers, $antennas antenna faults and $opens wiring faults left"
}

# Fill, connect the supplies and check
filler_placement $filler_cells
global_connect
check_placement
check_macros $macro_orientations
check_supplies

# Write the patched layout before extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells $physical_cells $results/$design.v

# Time the patch on its own extraction
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner {slow typ fast} {
  write_spef $results/${design}_$corner.spef
}
foreach corner $timing_corners {
  read_spef -corner $corner $results/${design}_$corner.spef
}
report_stage_timing eco
if {[timing_fails "after the ECO"]} {
  error "eco: timing still fails after one round, in the layout written to $results"
}
