# Top level timing ECO

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]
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
legalize_around_unchanged $masters

# Route the changed nets again, then fill, write and extract the patched layout
route_changed_nets $pins $results/reports
write_patched_layout $results $design
report_stage_timing eco
if {[timing_fails "after the ECO"]} {
  error "eco: timing still fails after one round, in the layout written to $results"
}
