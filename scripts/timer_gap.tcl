# Worst setup paths to named endpoints

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] .. flow exc_slice setup.tcl]}]

proc must_read {path} {
  if {![file readable $path]} { error "timer gap: cannot read $path" }
  return $path
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Open the layout at the slow corner with the trees built
set ::clock_tree_built 1
open_stage [must_read $::env(DB)] slow [must_read $::env(SDC)]

# Take the given extraction
set spef [must_read $::env(SPEF)]
read_spef $spef
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "timer gap: no count of unannotated drivers after read_spef"
}

# Count the unannotated drivers that have loads. Spare cells and unused sum outputs drive nothing.
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { incr unannotated }
}
if {$unannotated} { error "timer gap: $unannotated driven nets lack parasitics, so $spef is not of $::env(DB)" }
puts "timer gap: $::env(DB) with $spef and $::env(SDC)"

# Time the worst setup path to each endpoint
set missing {}
foreach endpoint $::env(ENDPOINTS) {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    puts "timer gap: no pin $endpoint"
    puts "gap: $endpoint slack_ns none arrival_ns none clock_ns none"
    lappend missing $endpoint
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || [$path is_unconstrained]} {
    puts "timer gap: no constrained path to $endpoint"
    puts "gap: $endpoint slack_ns none arrival_ns none clock_ns none"
    lappend missing $endpoint
    continue
  }

  # Read the path before the launch register's pins, since a query of a pin can renew the timing and free the path
  set slack [$path slack]
  set arrival [$path data_arrival_time]
  set capture [$path target_clk_delay]
  set setup [$path margin]
  set common [expr {[$path data_required_time] - [[$path target_clk_edge] time] - $capture + $setup}]
  set start [get_property $path startpoint]
  set launch 0
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} { set launch [sta::time_ui_sta [get_property $pin arrival_max_rise]] }
  }

  # Split the required time into the capture edge and clock, the common path less the uncertainty, and the setup
  puts [format "timer gap: %s from %s, launch clock %s ns, data %s ns, capture clock %s ns,\
    common path less uncertainty %s ns, setup %s ns" $endpoint [get_full_name $start] [ns $launch] \
    [ns [expr {$arrival - $launch}]] [ns $capture] [ns $common] [ns $setup]]
  puts "gap: $endpoint slack_ns [ns $slack] arrival_ns [ns $arrival] clock_ns [ns $capture]"
}

if {[llength $missing]} {
  puts "FAIL timer gap: [llength $missing] endpoints without a path"
  exit 1
}
puts "PASS timer gap: [llength $::env(ENDPOINTS)] endpoints"
