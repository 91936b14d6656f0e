# Metal-only ECO routing

source $::env(FLOW_SETUP)
source $flow_dir/lib/metal_route.tcl

set patched $::env(METAL_DEF)
set reports $results/reports
file mkdir $reports
foreach old [glob -nocomplain $results/$design.def $results/$design.odb $results/scratch.def] { file delete $old }

# Read the patched layout
read_metal_lefs
read_def $patched
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Record the sign-off check's violations before the change
drt::check_drc -output_file $reports/signoff_patched.rpt

# Hold every other net as special wiring
set changed [read_net_list $::env(METAL_NETS)]
clear_wires $changed
hold_other_nets $changed [lindex [split $signal_layers -] 0]

# Route the changed nets, globally then in detail. Bridges alone cure antennas, since
# the ECO adds no cell. A pin without access (DRT-0073) is mostly one that the old wire
# of a net left out of the list still covers.
route_globally -congestion_report_file $reports/congestion.rpt
if {[catch {detailed_route -bridge_antennas -output_drc $reports/drc.rpt -verbose 1} message]} {
  if {[string match *DRT-0073* $message]} {
    append message ", where a held wire may cover a changed pin: list its net too"
  }
  error "metal: detailed routing stopped: $message"
}
drop_rule_keepouts
if {[llength [$block getInsts]] != $cell_count} {
  error "metal: the router added [expr {[llength [$block getInsts]] - $cell_count}] cells"
}

# Check the changed nets against the held shapes
set markers [router_markers $reports/drc_scratch.rpt]
set antennas [check_antennas -report_file $reports/antenna_scratch.rpt]
puts "metal: $markers router markers and $antennas antenna faults on the scratch layout"
report_routed_lengths $changed

# Splice the routed nets into the patched DEF
write_def $results/scratch.def
splice_nets $patched $results/scratch.def $changed $results/$design.def
if {$markers || $antennas} {
  error "metal: $markers router markers and $antennas antenna faults left"
}
