# Timing of the start layout for a metal-only change: the latest arrival and the worst setup
# slack of every net at its driver, and its earliest arrival and worst hold slack, over the
# corners loaded, so that the netlist change and the spare mapping can keep new logic off the
# nets that have little slack and pad new paths that would arrive too early

source $::env(FLOW_SETUP)

set ::clock_tree_built 1
set start $::env(START_FINAL)
open_stage $start/$design.odb $timing_corners $::env(LAYOUT_SDC)
foreach corner $timing_corners {
  read_spef -corner $corner $start/${design}_$corner.spef
}

# One line a net: name, arrival and slack in ps, or '-' where the net is untimed
proc timing_value {pin property} {
  if {[catch {get_property $pin $property} value] || $value eq "" || ![string is double $value]} {
    return -
  }
  return [format %.1f $value]
}

set block [ord::get_db_block]
set output [open $::env(TIMING_OUT).part w]
puts $output "# net arrival_ps slack_ps early_arrival_ps hold_slack_ps, at the driver of each net of $start/$design.odb"
set written 0
set untimed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  if {$pin eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set pin [get_ports -quiet [$bterm getName]] }
    }
  }
  if {$pin eq ""} continue
  set arrival -
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [timing_value $pin $property]
    if {$value ne "-" && ($arrival eq "-" || $value > $arrival)} { set arrival $value }
  }
  set slack [timing_value $pin slack_max]
  set early -
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [timing_value $pin $property]
    if {$value ne "-" && ($early eq "-" || $value < $early)} { set early $value }
  }
  set hold [timing_value $pin slack_min]
  if {$arrival eq "-" || $slack eq "-" || $early eq "-" || $hold eq "-"} { incr untimed }
  puts $output "[$net getName] $arrival $slack $early $hold"
  incr written
}
# The hold requirement at each register's D pin, the latest over the clocks that launch paths
# to it, as '@ instance required_ps': a new path may start in another clock's domain than the
# old paths' earliest
set clocked 0
set clocks [all_clocks]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/D"]
  if {$pin eq ""} continue
  set required -
  foreach clock $clocks {
    foreach path [find_timing_paths -to $pin -path_delay min -from $clock -group_path_count 1] {
      set value [timing_value $path required]
      if {$value ne "-" && ($required eq "-" || $value > $required)} { set required $value }
    }
  }
  if {$required eq "-"} continue
  puts $output "@ [$inst getName] $required"
  incr clocked
}
close $output
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
puts "timing: $written nets ($untimed untimed) and the hold requirement of $clocked register inputs written to $::env(TIMING_OUT)"
