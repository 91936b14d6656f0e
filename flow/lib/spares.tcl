# Spare cell groups

# Cells of one group by role, RVT at the kit's smallest drive. The kit has no MUX2, so the
# AO22 with one of the inverters stands in for one.
set spare_roles {
  inv_0 INVxp33_ASAP7_75t_R
  inv_1 INVxp33_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  buf_1 BUFx2_ASAP7_75t_R
  nand_0 NAND2xp33_ASAP7_75t_R
  nand_1 NAND2xp33_ASAP7_75t_R
  nor_0 NOR2xp33_ASAP7_75t_R
  nor_1 NOR2xp33_ASAP7_75t_R
  aoi AOI22xp33_ASAP7_75t_R
  oai OAI22xp33_ASAP7_75t_R
  xor XOR2xp5_ASAP7_75t_R
  ao AO22x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Spare cells of every group, flip-flops and ties included
proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { set inst } else continue
  }
}

proc spare_flops {} {
  lmap inst [spare_cells] { if {[is_scan_flop $inst]} { set inst } else continue }
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Grid points of each region, given as {x_min y_min x_max y_max columns rows}, that stand clear
# of every macro by the margin
proc macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
      [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
  }
  return $boxes
}

proc in_any_box {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
  }
  return 0
}

proc spare_grid_points {regions margin} {
  set macro_boxes [macro_boxes $margin]
  set points {}
  foreach region $regions {
    lassign $region x_min y_min x_max y_max columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}]
        set y [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $rows}]
        if {![in_any_box $x $y $macro_boxes]} { lappend points [list $x $y] }
      }
    }
  }
  return $points
}

# Add a point at the placed cell farthest from every point, pulled toward the core's middle,
# until no cell is farther than the reach. Cells that global placement left over a macro
# don't count, since legalization moves them out.
proc spare_fill_points {points reach} {
  set macro_boxes [macro_boxes 0]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [is_physical_cell $inst]} continue
    set centre [inst_centre $inst]
    if {![in_any_box {*}$centre $macro_boxes]} { lappend centres $centre }
  }
  while {1} {
    set worst -1
    set farthest {}
    foreach centre $centres {
      lassign $centre x y
      set nearest 1e9
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set farthest $centre
      }
    }
    if {$worst <= $reach} break
    lassign $farthest x y
    set step [expr {min(3.0, $worst - $reach)}]
    set x [expr {$x + ($middle_x > $x ? $step : -$step)}]
    set y [expr {$y + ($middle_y > $y ? $step : -$step)}]
    puts [format "spares: a cell stands %.1f um from every group, one more group at (%.1f, %.1f)" $worst $x $y]
    lappend points [list $x $y]
  }
  return $points
}

proc is_physical_cell {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::physical_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Make one group at each point, side by side in one row, with its inputs on a tie cell of its
# own and its flip-flops on the clock port's net. A group whose point lies in a fence joins it.
proc insert_spare_groups {points clock_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set group_index 0
  foreach point $points {
    set prefix [format "spare_%02d" $group_index]
    incr group_index
    lassign $point x y
    set fence NULL
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[dbu $x] > [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] > [$box yMin] && [dbu $y] < [$box yMax]} {
          set fence [lindex [$region getGroups] 0]
        }
      }
    }

    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {role master_name} $::spare_roles {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend members $inst
    }

    # Stand the members in a row centred on the point
    set width 0
    foreach inst $members { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation [dbu $left] [dbu $y]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
      if {![is_scan_flop $inst]} { $inst setDoNotTouch 1 }
      if {$fence ne "NULL"} { $fence addInst $inst }
    }
    $low setDoNotTouch 1
  }
  puts "spares: $group_index groups of [expr {[llength $::spare_roles] / 2}] cells and a tie cell"
}

# Fix the groups where legalization put them
proc fix_spares {} {
  foreach inst [spare_cells] { $inst setPlacementStatus FIRM }
  report_spares
}

# Move the spare flip-flops that stand in a box onto the clock net of the nearest register
# whose name matches one of the patterns, so that they arrive with those registers
proc spare_flops_to_leaf {box patterns} {
  lassign $box x_min y_min x_max y_max
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {![llength $registers]} { error "spares: no register matches $patterns" }
  foreach flop [spare_flops] {
    lassign [inst_centre $flop] x y
    if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
    set nearest ""
    set best 1e9
    foreach register $registers {
      lassign [inst_centre $register] rx ry
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance < $best} {
        set best $distance
        set nearest $register
      }
    }
    set net [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $net
    puts [format "spares: %s on %s, the leaf of %s %.1f um away" [$flop getName] [$net getName] [$nearest getName] $best]
  }
}

# Take the spare flip-flops off the clock before the tree is built, and return them
proc detach_spare_flops {} {
  set flops [spare_flops]
  foreach flop $flops { [$flop findITerm CLK] disconnect }
  return $flops
}

# Hang each spare flip-flop on the leaf net of the nearest register that the tree clocks
# through buffers alone
proc attach_spare_flops {flops clock_port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![ungated_buffer $driver]} continue
    lappend leaves [list {*}[inst_centre $inst] $net]
  }
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set best inf
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    if {$best == inf} { error "spares: no leaf of $clock_port for [$flop getName]" }
    [$flop findITerm CLK] connect $nearest
  }
  puts "spares: [llength $flops] spare flip-flops on the nearest leaves of $clock_port"
}

# Keep the spare flip-flops out of every repair once the tree is built
proc hold_spare_flops {} {
  set flops [spare_flops]
  foreach inst $flops { $inst setDoNotTouch 1 }
  puts "spares: [llength $flops] spare flip-flops kept out of the repairs"
}

# Count the spare cells by master
proc report_spares {} {
  set counts [dict create]
  foreach inst [spare_cells] {
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master count} $counts {
    puts [format "spares: %-24s %d" $master $count]
  }
}
