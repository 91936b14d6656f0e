# Metal-only netlist change on spare cells

source $::env(FLOW_SETUP)
source $flow_dir/lib/eco.tcl

file mkdir $results
read_db $::env(START_DB)
set block [ord::get_db_block]
set masters [cell_masters]
set pins [net_pins]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }

# Free the spares and their tie nets, which placement left dont_touch against the repairs
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 0 }
}

# Connect the spares and move the frozen pins, as the mapping gives them
set mapping [read_text $::env(SPARE_MAP)]
set insts [plain_index [$block getInsts]]
set nets [plain_index [$block getNets]]
foreach change [dict get $mapping connect] {
  set name [dict get $change inst]
  if {![dict exists $insts $name]} { error "patch: no cell $name" }
  set iterm [[dict get $insts $name] findITerm [dict get $change pin]]
  if {$iterm eq "NULL"} { error "patch: $name has no pin [dict get $change pin]" }
  $iterm disconnect
  $iterm connect [patch_net nets [dict get $change net]]
}
puts "patch: [llength [dict get $mapping connect]] pins connected"

# Follow a net through buffers and inverters to the scan input that it feeds
proc scan_input_behind {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return $iterm }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return ""
}

# Join each new flip-flop to the chain behind the nearest chain flip-flop on its clock net:
# it takes that hop's scan input and drives the hop's end, with the neighbour's scan enable
foreach name [dict get $mapping flops] {
  set flop [dict get $insts $name]
  set clock [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  foreach other [$block getInsts] {
    if {$other eq $flop || ![is_scan_flop $other] || [string match spare_* [$other getName]]} continue
    if {[[$other findITerm CLK] getNet] ne $clock} continue
    set output [$other findITerm QN]
    if {[$output getNet] eq "NULL" || [scan_input_behind [$output getNet]] eq ""} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "patch: no chain flip-flop shares the clock net of $name" }
  set hop_end [scan_input_behind [[$best findITerm QN] getNet]]
  set hop_net [$hop_end getNet]
  set output_net [[$flop findITerm QN] getNet]
  if {$output_net eq "NULL"} { error "patch: the new flip-flop $name drives nothing" }
  $hop_end disconnect
  $hop_end connect $output_net
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $hop_net
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "patch: %s joins the chain after %s, %.1f um away, ahead of %s/SI" $name [$best getName] \
    [microns $best_distance] [[$hop_end getInst] getName]]
}

# Refuse a change of any cell, its master or its place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
      [dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $masters]} {
  error "patch: $moved cells added, moved or resized"
}

# Write the patched layout and the nets whose pins changed
set changed [changed_nets $pins]
set stream [open $results/changed_nets.txt w]
foreach net $changed { puts $stream [$net getName] }
close $stream
write_def $results/patched.def
puts "patch: [llength $changed] nets changed, written to $results/changed_nets.txt"
