# Timing ECO procedures

# Report the worst setup and hold slack of each corner, and tell whether any is negative
proc timing_fails {label} {
  set fails 0
  foreach corner $::timing_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $label $corner $setup $hold]
    if {$setup < 0 || $hold < 0} { set fails 1 }
  }
  return $fails
}

# Master of every instance, by name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Pins of every signal net, each with its cell's location, by net name
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Count the cells that are new or have another master than in the record
proc report_changes {masters} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $added cells added and $resized resized"
}

# Lock every placed cell that kept its master, and return them
proc hold_unchanged {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

# Signal nets whose pins differ from the record, new nets among them
proc changed_nets {before} {
  set changed {}
  set block [ord::get_db_block]
  dict for {name list} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $list} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}
