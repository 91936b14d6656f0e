# Fences for the units of a flattened netlist

# Registers, clock gates and macros bound the cones that are sorted into fences
proc is_boundary_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Make one fence with an empty group
proc create_fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  odb::dbGroup_create $region $name
}

# Put each fence's registers in by name, then every other cell that feeds only one
# fence's cells. The netlist keeps unit names on registers alone, and the placer keeps
# all but a fence's own cells out of it, so a fence without its logic would push it
# away. Run it before placement: repair buffers must stay free to spread along the
# wires they drive.
proc fill_fences {units_by_fence} {
  set block [ord::get_db_block]
  set owner [dict create]

  # Registers and macros by name, unless a fence already holds them
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict set owner [$inst getId] [$group getName]
      continue
    }
    if {![is_boundary_cell $inst]} continue
    dict for {fence units} $units_by_fence {
      if {[in_units [$inst getName] $units]} {
        dict set owner [$inst getId] $fence
        [$block findGroup $fence] addInst $inst
      }
    }
  }

  # Walk back from each fence's cells through the logic that feeds them, leaving out
  # the clock and the scan pins
  set feeds [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $owner [$inst getId]]} continue
    set fence [dict get $owner [$inst getId]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend pending($fence) [$iterm getNet]
      }
    }
  }
  foreach fence [array names pending] {
    set seen {}
    while {[llength $pending($fence)]} {
      set net [lindex $pending($fence) end]
      set pending($fence) [lrange $pending($fence) 0 end-1]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[is_boundary_cell $inst]} continue
        dict lappend feeds [$inst getId] $fence
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending($fence) [$iterm getNet] }
        }
      }
    }
  }

  # Join the cells that feed one fence alone
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $owner $id] || ![dict exists $feeds $id]} continue
    set fences [lsort -unique [dict get $feeds $id]]
    if {[llength $fences] == 1} {
      [$block findGroup [lindex $fences 0]] addInst $inst
    }
  }
  foreach fence [dict keys $units_by_fence] {
    puts "fences: $fence holds [llength [[$block findGroup $fence] getInsts]] cells"
  }
}

# Put each cell that the repairs or the trees added into the fence whose cells alone it
# meets, and repeat for chains of such cells. The placer keeps every cell out of the
# fences but its own, so a buffer on a net inside the head would else stand in the band.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst} { lappend groups [$neighbour getGroup] }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined added cells joined their fence"
}
