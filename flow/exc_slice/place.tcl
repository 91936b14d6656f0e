# Direction slice placement

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

open_stage $results/2_floorplan.odb slow $sdc_func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Place once to find where the flip-flops want to be
place_without_slvt -timing_driven -density $place_density

# Stitch four chains of equal length, each in its own strip from west to east,
# running north on the strip's west half and back on its east half
set keyed {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend keyed [list [lindex [$inst getLocation] 0] $inst] }
}
set flops [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set order [concat {*}[out_and_back [lrange $flops $first $last] y 2.16]]
  set sink [free_scan_output "scan_out\[$chain\]"]
  set tail [join_chain [port_net "scan_in\[$chain\]"] $order]
  drive_sink $tail $sink
  puts [format "scan: chain %d holds %d flip-flops over %.0f um" $chain [llength $order] [chain_length $order]]
}

# Place again around the chains
place_without_slvt -timing_driven -incremental -density $place_density
place_clock_gates

# Add the spare groups where the settings ask for them
if {[info exists spare_regions]} {
  insert_spare_groups [spare_fill_points [spare_grid_points $spare_regions 1.0] $spare_reach] clk
}

# Buffer every port that meets logic, and have the repairs keep the buffers
set_opt_config -keep_port_buffers 1
buffer_bare_inputs $port_buffer {clk}
buffer_bare_outputs $port_buffer

# Repair limits and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
if {[info exists spare_regions]} { fix_spares }
global_connect

# Check the constraints, macros and supplies
check_constraints
check_macros $macro_orientations
check_supplies

report_placed_timing 3_place
save_stage 3_place

# Write the placed netlist for the equivalence check, without taps
write_verilog -remove_cells $physical_cells $results/3_place.v
