# Top level clear-strobe repair with new cells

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

# Make the netlist change
remove_fillers
global_route -start_incremental
set added [apply_netlist_patch [read_text $::env(ECO_PATCH)]]

# Start each new cell on a frozen cell that its output drives, or else one that drives it
proc frozen_neighbour {inst masters} {
  foreach want {output input} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {($want eq "output") != [$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $masters [$cell getName]]} { return $cell }
      }
    }
  }
  return ""
}

foreach inst $added {
  set neighbour [frozen_neighbour $inst $masters]
  if {$neighbour eq ""} { error "eco: [$inst getName] has no frozen neighbour to start from" }
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) starts at [$neighbour getName]"
}
global_connect
legalize_around_unchanged $masters

# Route the changed nets again, then fill, write and extract the patched layout
route_changed_nets $pins $results/reports
report_changes $masters
write_patched_layout $results $design
report_stage_timing repair
if {[timing_fails "after the repair"]} {
  error "eco: timing fails after the repair, in the layout written to $results"
}
