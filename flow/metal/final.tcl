# Metal-only ECO database and checks

source $::env(FLOW_SETUP)
source $flow_dir/lib/metal_route.tcl

set reports $results/reports
file mkdir $reports
file delete $results/$design.odb

# Read the spliced layout and save it before the checks, which store their markers
read_metal_lefs
read_def $results/$design.def
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $results/$design.unchecked.odb

# Check markers, antennas and opens on every net, the sign-off check against the patched
# layout, and the clock trunks' spacing
set markers [router_markers $reports/drc_final.rpt]
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
set opens [check_wiring]
set new [new_signoff_violations $reports/signoff_patched.rpt $reports/signoff_final.rpt]
set spacing [rule_spacing_faults [read_net_list $::env(METAL_NETS)]]
set faults "$markers router markers, $antennas antenna faults, $opens wiring faults, $new new sign-off\
  violations and $spacing places inside a non-default rule's spacing"
puts "metal: $faults"
if {$markers || $antennas || $opens || $new || $spacing} {
  error "metal: $faults"
}

# Keep the database for the later stages
file rename -force $results/$design.unchecked.odb $results/$design.odb
puts "metal: saved $results/$design.odb"
