# Test change for the metal-only ECO

source $::env(FLOW_SETUP)
source $flow_dir/lib/metal_route.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set base_def $::env(BASE_DEF)
set out_def $::env(CHANGE_DEF)
set out_nets $::env(CHANGE_NETS)
expr {srand([setting CHANGE_SEED 7])}

read_metal_lefs
read_def $base_def
set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![string match "*TIE*" [$master getName]]
        && ![string match "*ICG*" [$master getName]] && ![string match "clkbuf*" [$inst getName]]}
}

# Collect the outputs of logic cells that drive a signal net, as candidate new drivers
set drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_logic_cell [$iterm getInst]]} {
      lappend drivers [list $iterm {*}[pin_center $iterm]]
    }
  }
}
puts "change: [llength $drivers] candidate drivers"

# Collect the clock buffers' locations, to find sinks beside the clock tree
set clock_spots {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_spots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell how far a point lies from the nearest clock buffer, in database units
proc clock_distance {x y} {
  set best inf
  foreach spot $::clock_spots {
    lassign $spot x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# Pick an input pin of a logic cell whose net has other sinks too, so that the old net keeps a route
proc pick_sink {taken} {
  set insts [$::block getInsts]
  for {set tries 0} {$tries < 20000} {incr tries} {
    set inst [lindex $insts [expr {int(rand() * [llength $insts])}]]
    if {![is_logic_cell $inst] || [$inst getName] in $taken} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 3} continue
      return $iterm
    }
  }
  error "change: no sink found"
}

# Find a driver on another net whose pin lies within a distance window of the sink, in microns
# along x and y
proc pick_driver {sink low high} {
  set units [$::block getDbUnitsPerMicron]
  lassign [pin_center $sink] x y
  set old [$sink getNet]
  set inst [$sink getInst]
  set found {}
  foreach candidate $::drivers {
    lassign $candidate iterm dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
    if {$distance < $low || $distance > $high} continue
    if {[$iterm getNet] eq $old || [$iterm getInst] eq $inst} continue
    lappend found [list $iterm $distance]
  }
  if {![llength $found]} { return {} }
  lindex $found [expr {int(rand() * [llength $found])}]
}

# Move one sink to a new driver and note both nets
set changed {}
set taken {}
proc move_sink {low high {near_clock 0}} {
  set pick {}
  for {set tries 0} {$tries < 2000 && ![llength $pick]} {incr tries} {
    set sink [pick_sink $::taken]
    if {$near_clock} {
      lassign [pin_center $sink] x y
      if {[clock_distance $x $y] > [$::block getDbUnitsPerMicron]} continue
    }
    set pick [pick_driver $sink $low $high]
  }
  if {![llength $pick]} { error "change: no sink with a driver $low to $high um away" }
  lassign $pick driver distance
  set old [$sink getNet]
  set new [$driver getNet]
  $sink disconnect
  $sink connect $new
  lappend ::taken [[$sink getInst] getName]
  foreach net [list $old $new] {
    if {[$net getName] ni $::changed} { lappend ::changed [$net getName] }
  }
  puts [format "change: %s/%s from %s to %s (driver %s/%s, %.1f um away)%s" \
    [[$sink getInst] getName] [[$sink getMTerm] getName] [$old getName] [$new getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $distance [expr {$near_clock ? ", beside a clock buffer" : ""}]]
}

# Make the short, long and clock-adjacent changes
for {set i 0} {$i < [setting SHORT_COUNT 6]} {incr i} { move_sink 2 6 }
for {set i 0} {$i < [setting LONG_COUNT 4]} {incr i} { move_sink 20 40 }
for {set i 0} {$i < [setting CLOCK_COUNT 1]} {incr i} { move_sink 2 8 1 }

# Delete the changed nets' wires, unless the test keeps them for the ECO to clear
if {![setting CHANGE_KEEP_WIRES 0]} {
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Write the patched layout and the net list
file mkdir [file dirname $out_def]
write_def $out_def
set channel [open $out_nets w]
puts $channel [join $changed \n]
close $channel
puts "change: [llength $changed] changed nets in $out_nets, layout in $out_def"
