# Direction slice element-pattern gain ECO

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]
source $flow_dir/lib/eco.tcl

set ::clock_tree_built 1
set frozen $::env(FROZEN)
open_stage $frozen/$design.odb $timing_corners $::env(LAYOUT_SDC)
set_dont_use $dont_use_cells
foreach corner $timing_corners {
  read_spef -corner $corner $frozen/${design}_$corner.spef
}
file mkdir $results/reports
set block [ord::get_db_block]
timing_fails "frozen"

# Record the frozen cells and the pins of every net
set masters [cell_masters]
set pins [net_pins]

# Find the low-density strip that the floorplan keeps beside the history memory
# and open it to the ECO's cells
set strip ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [[$blockage getBBox] getBox]
    set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$strip eq ""} { error "eco: the frozen layout has no low-density strip" }
puts [format "eco: strip from (%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap value $strip { microns $value }]]

# Make the netlist change
remove_fillers
global_route -start_incremental
set patch [read_text $::env(ECO_PATCH)]
set added [apply_netlist_patch $patch]

# Start the new cells in the strip, and spread them into the free sites around it, since
# the strip alone holds about a third of them and routing overflowed where they stood
# packed. The frozen cells stay locked where they are until the layout is written.
spread_in_box $added $strip
set enable_net [[$block findBTerm scan_en] getNet]
set flops [lmap inst $added { if {[is_scan_flop $inst]} { set inst } else continue }]
foreach flop $flops {
  set enable [$flop findITerm SE]
  if {[$enable getNet] eq "NULL"} { $enable connect $enable_net }
}
global_connect
set held [hold_unchanged $masters]
global_placement -incremental -density $place_density
detailed_placement
check_placement

# Clock the new flip-flops where they now stand, and append them to the chains. Their
# leaf buffers hang beside the tree's leaves, a level below them, so they drive fewer
# flip-flops than a leaf and are a size larger, to arrive with the leaves.
clock_new_flops $flops BUFx8_ASAP7_75t_L 12
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_outputs "scan_out\[$chain\]"
}
append_to_chains $flops $scan_outputs
global_connect
detailed_placement
check_placement

# Repair on the placed change, touching no frozen cell
set frozen_cells [lmap inst [$block getInsts] { if {[dict exists $masters [$inst getName]]} { set inst } else continue }]
foreach inst $frozen_cells { $inst setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
report_changes $masters
detailed_placement
check_placement

# Route the changed nets again, and repair once more on the extracted wires, aiming for
# 20 ps of setup slack to keep the frozen slice's margin to sign-off
route_changed_nets $pins $results/reports
repair_routed_timing -setup_margin 20 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
foreach inst $frozen_cells { $inst setDoNotTouch 0 }
report_changes $masters
set markers [router_markers $results/reports/drc_left.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set opens [check_wiring]
if {$markers || $antennas || $opens} {
  error "eco: $markers router markers, $antennas antenna faults and $opens wiring faults left"
}

# Fill, write and extract the patched layout, with the frozen cells placed as before
foreach inst $held { $inst setPlacementStatus PLACED }
write_patched_layout $results $design
report_clock_tree eco
report_stage_timing eco
if {[timing_fails "after the ECO"]} {
  puts "eco: timing fails after the change; the timing ECO stage repairs it on $results"
}
