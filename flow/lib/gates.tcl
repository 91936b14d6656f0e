# Flow gates

# Read an SDC and stop on any object that it names and the design lacks. The timer
# only warns about these, and the constraint is then dropped without a trace. Other
# messages, such as the libraries' notes when the SDC times the design, pass.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line -nocase {^.*(not found|match).*$} $messages]
  if {[llength $unmatched]} {
    error "gate constraints: $sdc names [llength $unmatched] objects that the design lacks, first: [lindex $unmatched 0]"
  }
  puts "gate constraints: $sdc matches the design"
}

# Stop on any gap that check_setup finds: unconstrained endpoints, ports without
# delays, unclocked registers and loops. Messages of the timer that come with it,
# such as on tied pins, are shown and pass.
proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose}
  puts -nonewline $report
  set gaps [regexp -all -inline -line {^Warning: .*$} $report]
  if {[llength $gaps]} {
    error "gate constraints: check_setup finds gaps, first: [lindex $gaps 0]"
  }
  puts "gate constraints: check_setup is clean"
}

# Stop on a macro that leaves the die, the manufacturing grid or its pins' tracks,
# overlaps another macro or a fence it is not in, or is turned from the floorplan.
# orientations maps patterns of instance or master names to the floorplan's orientation.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  # Track coordinates of each routing layer across its direction
  set tracks [dict create]
  foreach grid_of_layer [$block getTrackGrids] {
    set layer [$grid_of_layer getTechLayer]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid_of_layer getGridY] : [$grid_of_layer getGridX]}]
    set on [dict create]
    foreach coordinate $across { dict set on $coordinate 1 }
    dict set tracks [$layer getName] $on
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]

    # Die and grid
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
    }

    # Orientation
    set expected ""
    dict for {pattern orientation} $orientations {
      if {[string match $pattern $name] || [string match $pattern [[$inst getMaster] getName]]} {
        set expected $orientation
        break
      }
    }
    if {$expected eq ""} {
      lappend faults "$name has no orientation in the floorplan"
    } elseif {[$inst getOrient] ne $expected} {
      lappend faults "$name is [$inst getOrient], the floorplan has $expected"
    }

    # Signal pins on the tracks of their layer
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set shapes [[lindex [$mterm getMPins] 0] getGeometry]
      set layer [[lindex $shapes 0] getTechLayer]
      if {![dict exists $tracks [$layer getName]]} continue
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {![dict exists $tracks [$layer getName] $centre]} { lappend off_track [$mterm getName] }
    }
    if {[llength $off_track]} {
      lappend faults "$name has [llength $off_track] pins off their tracks, first [lindex $off_track 0]"
    }

    # Fences of other groups
    set own [$inst getGroup]
    foreach region [$block getRegions] {
      foreach fence [$region getBoundaries] {
        if {[boxes_overlap $box $fence] && ($own eq "NULL" || [$own getRegion] ne $region)} {
          lappend faults "$name overlaps the fence [$region getName]"
        }
      }
    }
  }

  # Macros against each other
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [lindex $macros $i]
      set b [lindex $macros $j]
      if {[boxes_overlap [$a getBBox] [$b getBBox]]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }

  if {[llength $faults]} {
    foreach fault $faults { puts "gate macros: $fault" }
    error "gate macros: first of [llength $faults] faults: [lindex $faults 0]"
  }
  puts "gate macros: [llength $macros] macros inside the die, on grid and tracks, apart and as planned"
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Stop on a supply pin off VDD or VSS, or a supply net in pieces. Give -floorplanning
# before the cells are placed.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "gate supplies: [llength $open] supply pins off VDD and VSS, first [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} joined] || !$joined} {
      error "gate supplies: $net fails check_power_grid"
    }
  }
  puts "gate supplies: every supply pin on VDD or VSS, both grids in one piece"
}
