# Long paths across the top

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] .. flow exc_top setup.tcl]}]

# Register groups: name, launch patterns, capture patterns
set path_groups {
  reset_ready {u_reset_in.q*} {u_reg_master.core_ready*}
  reset_master {u_reset_in.q*} {u_reg_master.state* u_reg_master.busy* u_reg_master.ack$* u_reg_master.rb_*
    u_reg_master.gap_request* u_reg_master.clear_*}
  clear_done {u_cap_control.clear_done*} {u_reg_master.core_ready* u_reg_master.status_copy*}
  close_status {u_ingest.strobe_q* u_cap_control.state* u_cap_control.caps_left*} {u_reg_master.*}
  counters {u_ingest.hdr_errors* u_cap_control.strobe_lost* u_cap_control.slot_count*} {u_reg_master.*_copy*}
  gap_grant {u_sequencer.gap_grant*} {u_reg_master.*}
  gap_request {u_reg_master.gap_request*} {u_sequencer.*}
  clear_hdr_errors {u_reg_master.clear_hdr_errors*} {u_ingest.hdr_errors*}
  clear_strobe_lost {u_reg_master.clear_strobe_lost*} {u_cap_control.strobe_lost*}
  broadcast_trunk {u_sequencer.*} {u_bc_trunk.*}
  register_trunk {u_reg_master.*} {u_rb_trunk.*}
  response_return {u_argmax_tree_2.*} {u_rb_return.*}
  return_tail {u_rb_return.*} {u_reg_master.*}
  ready_axi {u_reg_master.core_ready*} {u_axi_slave.*}
}

proc must_read {path} {
  if {![file readable $path]} { error "long paths: cannot read $path" }
  return $path
}

# Flip-flops whose names match one of the patterns
proc registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Open the top at the slow corner
set db [must_read $::env(DB)]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
open_stage $db slow $sdc_func
set block [ord::get_db_block]

# Take the extraction or the placement estimate
if {$spef ne ""} {
  read_spef [must_read $spef]
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "long paths: no count of unannotated drivers after read_spef"
  }
  # Spare cells' outputs load nothing and have no wires, and tie cells leave a few loads without them
  set unannotated 0
  foreach line [split $annotation \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
  }
  if {$unannotated > 20} { error "long paths: $unannotated loaded drivers lack parasitics, so $spef is not of $db" }
  puts "long paths: $db with $spef, $unannotated drivers unannotated"
} else {
  set_wire_rc -signal {*}$signal_wire_rc
  estimate_parasitics -placement
  puts "long paths: $db on the placement estimate"
}

# Time the worst setup path of each group
set failed {}
foreach {name launch_patterns capture_patterns} $path_groups {
  set launch [registers $launch_patterns]
  set capture [registers $capture_patterns]
  puts "long paths: $name matches [llength $launch] launch and [llength $capture] capture registers"
  if {![llength $launch] || ![llength $capture]} {
    puts "paths: $name distance_um none slack_ps none"
    lappend failed $name
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -from [get_pins [lmap inst $launch { format %s/CLK [$inst getName] }]] \
    -to [get_pins [lmap inst $capture { format %s/D [$inst getName] }]]] 0]
  if {$path eq ""} {
    puts "paths: $name distance_um none slack_ps none"
    lappend failed $name
    continue
  }

  # Measure the path and its registers
  set start [get_property [get_property $path startpoint] arrival_max_rise]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  if {![string is double -strict $start] || ![string is double -strict $slack]} {
    error "long paths: $name has launch clock '$start' and slack '$slack'"
  }
  set required [expr {$arrival + $slack}]
  set from [$block findInst [get_full_name [[get_property $path startpoint] instance]]]
  set to [$block findInst [get_full_name [[get_property $path endpoint] instance]]]
  lassign [centre $from] from_x from_y
  lassign [centre $to] to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  puts [format "path: %s from %s (%.1f, %.1f) %s to %s (%.1f, %.1f) %s" $name [$from getName] $from_x $from_y \
    [get_name [get_property $path startpoint_clock]] [$to getName] $to_x $to_y \
    [get_name [get_property $path endpoint_clock]]]
  puts [format "path: %s required %.1f ps, budget %.1f ps after the launch clock, data %.1f ps" $name $required \
    [expr {$required - $start}] [expr {$arrival - $start}]]
  puts [format "paths: %s distance_um %.1f slack_ps %.1f" $name $distance $slack]
  if {$slack < 0} { lappend failed $name }
}

if {[llength $failed]} {
  puts "FAIL long paths: [join $failed {, }]"
  exit 1
}
puts "PASS long paths"
