# Placed design against the floorplan and scan targets

set level $::env(LEVEL)
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] .. flow $level setup.tcl]}]

read_libraries slow
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures 0

# Print one verdict and count the misses
proc report_check {name passed detail} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

# Box of an instance in microns
proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Tell whether two boxes share area
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Check every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
report_check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check utilization of the slice from both sides: the outline is sized for the plan's 52%,
# and the area goal alone would pass an outline a little too large
if {$level eq "exc_slice"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set used [expr {100 * $area / $core_area}]
  report_check utilization [expr {$used >= 52.0 && $used <= 54}] \
    [format "%.2f%% of the core (cells, taps and macros), from 52 to 52 + 2" $used]
}

# Check every supply pin is on its net and each supply net is one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_pins }
  }
}
set broken_nets {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} { lappend broken_nets $net }
}
report_check supplies [expr {$open_pins == 0 && ![llength $broken_nets]}] \
  "$open_pins supply pins off their net, grid pieces apart on {$broken_nets}"

# Check each macro's supply pins take vias from the grid
proc via_bottom {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  [$via getBottomLayer] getName
}
set unfed {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach name {VDD VSS} {
    set mterm [[$macro getMaster] findMTerm $name]
    set pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [via_bottom $shape] eq $pin_layer &&
            [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} { lappend unfed "[$macro getName] $name" }
  }
}
report_check macro_supplies [expr {![llength $unfed]}] \
  [expr {[llength $unfed] ? "no vias on [join $unfed {, }]" : "[llength $macros] macros take vias on their VDD and VSS pins"}]

# Check macro orientations
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$level eq "exc_slice"} {
    set expected [dict get [list $history_master MY $steering_master R0] $master]
  } elseif {$master eq $slice_master} {
    regexp {u_slice_([0-9]+)$} $name -> index
    set expected [expr {$index % 2 ? "MX" : "R0"}]
  } else {
    set expected R0
  }
  if {$orient ne $expected} { lappend wrong "$name $orient (not $expected)" }
}
report_check orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros as planned"}]

# Check the north and south rows of slices at the top
if {$level eq "exc_top"} {
  set misplaced {}
  set band_y {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    regexp {u_slice_([0-9]+)$} [$inst getName] -> index
    set box [box_of $inst]
    lappend xs([expr {$index / 2}]) [lindex $box 0]
    if {$index % 2} { lappend south [lindex $box 3] } else { lappend north [lindex $box 1] }
  }
  set columns_aligned 1
  foreach column [array names xs] {
    if {[llength [lsort -unique $xs($column)]] != 1} { set columns_aligned 0 }
  }
  set lefts [lsort -real [lmap column [lsort [array names xs]] { lindex $xs($column) 0 }]]
  set channels {}
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    set master [[ord::get_db] findMaster $slice_master]
    lappend channels [expr {[lindex $lefts $i] - [lindex $lefts [expr {$i - 1}]] - [microns [$master getWidth]]}]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  report_check columns [expr {$columns_aligned && $widest <= 10.0 && [lindex $lefts 0] < [lindex $lefts end]}] \
    [format "4 columns, north and south aligned, widest channel %.2f um (at most 10)" $widest]

  # Outline ratio, where the settings bound it: the derivative's strip takes 4.3 to 4.7
  if {[info exists outline_ratio_bounds]} {
    lassign $outline_ratio_bounds low high
    set ratio [expr {$die_width / $die_height}]
    report_check outline_ratio [expr {$ratio >= $low && $ratio <= $high}] \
      [format "%.3f:1 (%.3f x %.3f um), from %.1f to %.1f" $ratio $die_width $die_height $low $high]
  }
}

# Check keep-outs: the pin channel beside each memory and one clear row above and below it
set intruders {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "exc_slice"} continue
  set box [box_of $macro]
  set keep [list [expr {[lindex $box 0] - 2.1}] [expr {[lindex $box 1] - 0.26}] \
    [expr {[lindex $box 2] + 2.1}] [expr {[lindex $box 3] + 0.26}]]
  foreach inst $cells {
    if {[overlaps [box_of $inst] $keep]} { lappend intruders "[$inst getName] at [$macro getName]" }
  }
}
report_check halo [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within 2.16 um beside or one row above or below a memory"}]

# Check the ECO strip beside the history memory, or beside the east one of its halves: about
# 907 um2 as high as the memory
if {$level eq "exc_slice"} {
  set history_box {}
  foreach history [instances_of $history_master] {
    set box [box_of $history]
    if {![llength $history_box] || [lindex $box 2] > [lindex $history_box 2]} { set history_box $box }
  }
  set strips {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set strip [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    set width [expr {[lindex $strip 2] - [lindex $strip 0]}]
    set height [expr {[lindex $strip 3] - [lindex $strip 1]}]
    set gap [expr {[lindex $strip 0] - [lindex $history_box 2]}]
    if {$gap >= 0 && $gap < 3 && abs($width * $height - 907) <= 50 &&
        abs($height - ([lindex $history_box 3] - [lindex $history_box 1])) < 0.1} {
      lappend strips [list $strip [$blockage getMaxDensity]]
    }
  }
  if {[info exists eco_area] && $eco_area == 0} {
    # The gain logic is in the speed grade's RTL, so no strip is kept for the ECO
    report_check eco_region [expr {[llength $strips] == 0 && [llength [$block getBlockages]] == 0}] \
      "[llength $strips] low-density strips beside the history memory and [llength [$block getBlockages]] blockages, expected none"
  } elseif {[llength $strips] != 1} {
    report_check eco_region 0 "[llength $strips] low-density strips beside the history memory, expected 1"
  } else {
    lassign [lindex $strips 0] strip limit
    set used 0.0
    foreach inst $cells {
      set box [box_of $inst]
      set dx [expr {min([lindex $box 2], [lindex $strip 2]) - max([lindex $box 0], [lindex $strip 0])}]
      set dy [expr {min([lindex $box 3], [lindex $strip 3]) - max([lindex $box 1], [lindex $strip 1])}]
      if {$dx > 0 && $dy > 0} { set used [expr {$used + $dx * $dy}] }
    }
    set strip_area [expr {([lindex $strip 2] - [lindex $strip 0]) * ([lindex $strip 3] - [lindex $strip 1])}]
    set density [expr {100 * $used / $strip_area}]
    report_check eco_region [expr {$limit >= 30 && $limit <= 40 && $density <= $limit}] \
      [format "%.2f um wide at most %g%%, placed %.1f%%" [expr {[lindex $strip 2] - [lindex $strip 0]}] $limit $density]
  }
}

# Check pin sides
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  if {$level eq "exc_slice"} {
    set side_ok [expr {$bottom == 0.0}]
  } else {
    set west 0
    foreach pattern $west_ports { if {[string match $pattern $name]} { set west 1 } }
    set side_ok [expr {$west ? $left == 0.0 : $right == $die_width}]
  }
  if {!$side_ok} { lappend wrong $name }
}
set sides [expr {$level eq "exc_slice" ? "south edge" : "west and east edges as planned"}]
report_check pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins off their edge, first [lindex $wrong 0]" : "$signal_pins pins on the $sides"}]

# Check the grid is symmetric about the slice's centre line on M6
if {$level eq "exc_slice"} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [microns [$shape getDX]] > $die_width / 2} {
          lappend straps [list $name [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }
  }
  set height_dbu [$die yMax]
  set unmatched 0
  foreach strap $straps {
    lassign $strap name y
    if {[lsearch -exact $straps [list $name [expr {$height_dbu - $y}]]] < 0} { incr unmatched }
  }
  report_check grid_symmetry [expr {[llength $straps] > 0 && $unmatched == 0}] \
    "[llength $straps] M6 straps, $unmatched without a mirror of the same net"
}

# Check the routing layers against the specification's limits
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : [file join [file dirname [info script]] .. signoff $level.limits.toml]}]
set limits [read_text $limits_file]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
set flow_layer [lindex [split $signal_layers -] 1]
set block_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set highest_pin ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$highest_pin eq "" || [$layer getRoutingLevel] > [$highest_pin getRoutingLevel]} { set highest_pin $layer }
    }
  }
}
report_check routing_layers [expr {$flow_layer eq $limit_layer && $block_layer eq $limit_layer &&
    [$highest_pin getRoutingLevel] <= [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]}] \
  "flow $flow_layer, database $block_layer, highest pin [$highest_pin getName], limit $limit_layer"

# Follow a chain net through buffers and inverters, which repairs may add, and lock-up latches to the
# next chain element
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match "scan_in*" $pin] && [[$inst getMaster] isBlock]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {$pin eq "D" && [string match "DLL*" $master]} {
        set output [$inst findITerm Q]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# Check the spare groups: every group whole and unused, and every other cell within the bound
# of one, measured from the cell's centre to the mean of the group's centres
proc spare_group_name {inst} {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} { return $group }
  return ""
}

# A spare is unused while every input but its clock is on its group's tie net
proc is_spare_in_waiting {inst} {
  set group [spare_group_name $inst]
  if {$group eq ""} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

if {[info exists spare_regions]} {
  set bound [expr {[info exists ::env(SPARE_BOUND)] ? $::env(SPARE_BOUND) : ($level eq "exc_slice" ? 30.0 : 40.0)}]
  set roles [dict keys $spare_roles]
  set members [dict create]
  set by_master [dict create]
  foreach inst $cells {
    set group [spare_group_name $inst]
    if {$group eq ""} continue
    dict lappend members $group $inst
    dict incr by_master [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  }

  # Find each whole and unused group's centre
  set centres {}
  set partial 0
  dict for {group insts} $members {
    set present [lsort [lmap inst $insts { string range [$inst getName] [string length ${group}_] end }]]
    set whole [expr {$present eq [lsort [concat $roles tie]]}]
    foreach inst $insts {
      if {[$inst getName] ne "${group}_tie" && ![is_spare_in_waiting $inst]} { set whole 0 }
    }
    if {!$whole} {
      incr partial
      continue
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [box_of $inst] left bottom right top
      set x [expr {$x + ($left + $right) / 2}]
      set y [expr {$y + ($bottom + $top) / 2}]
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }

  # Find the cell farthest from every whole group
  set worst 0.0
  set farthest ""
  foreach inst $cells {
    if {[spare_group_name $inst] ne "" || [is_physical_cell $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [box_of $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
  }
  set mix [join [lmap {master count} [lsort -stride 2 $by_master] { string cat "$master $count" }] ", "]
  report_check spares [expr {[llength $centres] > 0 && $worst <= $bound}] \
    [format "%d whole groups, %d partial or used; %s; farthest cell %s, %.1f um from a whole group, bound %.0f um" \
      [llength $centres] $partial $mix $farthest $worst $bound]
}

# Check the scan chains from each scan_in to its scan_out
set flops {}
set plain {}
set idle_spares 0
foreach inst $cells {
  if {[is_scan_flop $inst] && [is_spare_in_waiting $inst]} {
    incr idle_spares
    continue
  }
  if {[is_scan_flop $inst]} { lappend flops $inst }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend plain $inst }
}
set on_chain {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set blocks {}
  set end ""
  while {$net ne "NULL"} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        string cat [[$iterm getInst] getName] " (" [[[$iterm getInst] getMaster] getName] " " [[$iterm getMTerm] getName] ")"
      }]
      lappend broken "chain $chain forks or stops after $count flip-flops ([llength $next] successors) on net [$net getName] to {[join [lrange $loads 0 3] {, }]}"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set end $object; break }
    if {$kind eq "block"} {
      set inst [$object getInst]
      lappend blocks [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {[$object getId] in $on_chain} {
      lappend broken "chain $chain meets [$object getName] twice"
      break
    }
    lappend on_chain [$object getId]
    incr count
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $end" }
  if {$level eq "exc_top"} {
    set expected [lmap index {0 1 2 3 4 5 6 7} { string cat u_slice_ $index }]
    if {$blocks ne $expected} { lappend broken "chain $chain passes slices {$blocks}" }
  }
  lappend lengths $count
}
set missing [expr {[llength $flops] - [llength $on_chain]}]
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
set passed [expr {![llength $broken] && $missing == 0 && [llength $plain] == 0 && $balanced}]
set detail "$scan_chains chains of {$lengths} flip-flops, $missing scan and [llength $plain] plain flip-flops off the chains"
if {$idle_spares} { append detail ", $idle_spares unused spare flip-flops left out" }
if {[llength $broken]} { set detail "[lindex $broken 0]; $detail" }
report_check scan_chains $passed $detail

if {$failures} {
  puts "check_placed: $level has $failures failed checks"
  exit 1
}
puts "check_placed: $level passes"
