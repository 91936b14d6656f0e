# Metal-only ECO procedures

# Read the technology, the cells of every threshold voltage and the level's macros, without Liberty
proc read_metal_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Read a list of net names, one a line, and check that the layout has each of them
proc read_net_list {path} {
  set names {}
  foreach line [split [read_text $path] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      set escaped [string map {\[ \\\[ \] \\\]} $name]
      if {[[ord::get_db_block] findNet $escaped] eq "NULL"} {
        error "metal: net $name of $path is not in the layout"
      }
      set name $escaped
    }
    if {$name ni $names} { lappend names $name }
  }
  if {![llength $names]} { error "metal: $path names no net" }
  return $names
}

# Give a via shape's via and origin
proc via_origin {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  if {![info exists ::via_offsets($via)]} {
    set box [$via getBBox]
    set ::via_offsets($via) [list [$box xMin] [$box yMin]]
  }
  lassign $::via_offsets($via) dx dy
  list $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}]
}

# List the metal of a wire as {layer xMin yMin xMax yMax}, vias by their metal boxes
proc wire_rects {wire} {
  set rects {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    lassign [via_origin $shape] via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

# Give the spacing that a net's non-default rule asks beyond each routing layer's own, by layer
proc rule_margins {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return {} }
  set margins [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} { dict set margins $layer $extra }
  }
  return $margins
}

# Copy the shapes of a net's wire into one special wire, vias as vias, then drop the wire.
# Returns the shape count.
proc wire_to_special {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr count
    if {[$shape isVia]} {
      lassign [via_origin $shape] via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# Keep new wires out of the spacing that a held net's non-default rule asks, which its
# special wire no longer carries, with an obstruction around its metal on each routing layer
# from the lowest one up. Otherwise new wires pass the clock trunks at the least spacing.
proc keep_rule_spacing {net wire lowest} {
  set margins [rule_margins $net]
  if {![dict size $margins]} return
  set block [ord::get_db_block]
  foreach rect [wire_rects $wire] {
    lassign $rect layer x0 y0 x1 y1
    if {![dict exists $margins $layer] || [$layer getRoutingLevel] < $lowest} continue
    set extra [dict get $margins $layer]
    lappend ::rule_keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] \
      [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
  }
}

# Drop the obstructions of keep_rule_spacing once the nets are routed
proc drop_rule_keepouts {} {
  foreach obstruction $::rule_keepouts { odb::dbObstruction_destroy $obstruction }
  puts "metal: [llength $::rule_keepouts] obstructions of non-default spacing dropped"
  set ::rule_keepouts {}
}

# Make every net but the changed ones special, its wire turned into special wire, so that the
# routers take it as a fixed shape and never route, move or report it. Returns the shape count.
proc hold_other_nets {changed lowest_layer} {
  set lowest [[[ord::get_db_tech] findLayer $lowest_layer] getRoutingLevel]
  set ::rule_keepouts {}
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $changed { dict set routed $name 1 }
  set shapes 0
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      keep_rule_spacing $net [$net getWire] $lowest
      incr shapes [wire_to_special $net]
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
  }
  puts "metal: $held nets held as special wiring, $shapes shapes"
  return $shapes
}

# Drop what is left of the changed nets' old wires, which are routed anew
proc clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "metal: [llength $names] changed nets, $cleared with old wiring cleared"
}

# Split the NETS section of a DEF into its statements. Returns the text before the section's
# first statement, a dict of net name to statement, the names in their order, and the text
# from the section's end on.
proc def_net_statements {text} {
  set start [regexp -indices -line -inline {^NETS \d+ ;\n} $text]
  set end [regexp -indices -line -inline {^END NETS\n} $text]
  if {![llength $start] || ![llength $end]} { error "metal: the DEF has no NETS section" }
  set head_end [lindex $start 0 1]
  set tail_start [lindex $end 0 0]
  set body [string range $text [expr {$head_end + 1}] [expr {$tail_start - 1}]]
  set statements [dict create]
  set order {}
  set current ""
  foreach line [split [string trimright $body \n] \n] {
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set current $name
      set lines {}
    }
    if {$current eq ""} { error "metal: line outside a net statement: $line" }
    lappend lines $line
    if {[regexp {;\s*$} $line]} {
      dict set statements $current [join $lines \n]
      lappend order $current
      set current ""
    }
  }
  if {$current ne ""} { error "metal: the statement of net $current has no end" }
  list [string range $text 0 $head_end] $statements $order [string range $text $tail_start end]
}

proc def_via_names {text} {
  set start [string first "\nVIAS " $text]
  set end [string first "\nEND VIAS\n" $text]
  if {$start < 0 || $end < $start} { return {} }
  lmap {- name} [regexp -all -inline -line {^\s*- (\S+)} [string range $text $start $end]] { set name }
}

# Write a copy of the patched DEF in which the changed nets' statements come from the routed one.
# Names are matched without DEF's escapes.
proc splice_nets {patched routed changed target} {
  set patched_text [read_text $patched]
  set routed_text [read_text $routed]
  lassign [def_net_statements $patched_text] head statements order tail
  lassign [def_net_statements $routed_text] - routed_statements routed_order -
  set plain_changed [dict create]
  foreach name $changed { dict set plain_changed [string map {\\ {}} $name] 1 }
  set routed_names [dict create]
  foreach name $routed_order { dict set routed_names [string map {\\ {}} $name] $name }

  # Stop where the router defined a via that the patched DEF lacks
  set known [def_via_names $patched_text]
  foreach name [def_via_names $routed_text] {
    if {$name ni $known} { error "metal: the routed DEF defines via $name, which $patched lacks" }
  }

  set channel [open $target w]
  puts -nonewline $channel $head
  set replaced {}
  foreach name $order {
    set statement [dict get $statements $name]
    set plain [string map {\\ {}} $name]
    if {[dict exists $plain_changed $plain]} {
      if {![dict exists $routed_names $plain]} {
        error "metal: net $name is not in the NETS section of $routed"
      }
      set statement [dict get $routed_statements [dict get $routed_names $plain]]
      lappend replaced $plain
    }
    puts $channel $statement
  }
  puts -nonewline $channel $tail
  close $channel

  foreach name [dict keys $plain_changed] {
    if {$name ni $replaced} { error "metal: net $name is not in the NETS section of $patched" }
  }
  puts "metal: [llength $replaced] routed nets spliced into $target"
}

# Read the violations of a sign-off check report, each as one line
proc signoff_violations {report} {
  set violations {}
  set current ""
  foreach line [split [read_text $report] \n] {
    if {[string match "violation type:*" $line]} {
      if {$current ne ""} { lappend violations $current }
      set current [string trim $line]
    } elseif {$current ne "" && [string trim $line] ne ""} {
      append current " " [string trim $line]
    }
  }
  if {$current ne ""} { lappend violations $current }
  return $violations
}

# Run the sign-off check and count the violations that the earlier report lacks, listing a few
proc new_signoff_violations {earlier report} {
  drt::check_drc -output_file $report
  set before [dict create]
  foreach violation [signoff_violations $earlier] { dict set before $violation 1 }
  set after [signoff_violations $report]
  set new [lmap violation $after { if {![dict exists $before $violation]} { set violation } else continue }]
  puts "metal: sign-off check finds [llength $after] violations, [dict size $before] before the change, [llength $new] new"
  foreach violation [lrange $new 0 9] { puts "metal: new $violation" }
  return [llength $new]
}

# Report the routed length of each changed net
proc report_routed_lengths {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}]
    puts [format "metal: %s routed, %.1f um, %d pins" $name $length [llength [$net getITerms]]]
  }
}

# Count the places where a changed net's metal comes nearer to a net of a non-default rule
# than the rule's spacing on that layer, listing a few
proc rule_spacing_faults {names} {
  set block [ord::get_db_block]
  set ruled [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set spacing [dict create]
    foreach layer_rule [$rule getLayerRules] {
      dict set spacing [$layer_rule getLayer] [$layer_rule getSpacing]
    }
    foreach rect [wire_rects [$net getWire]] {
      set layer [lindex $rect 0]
      if {[dict exists $spacing $layer]} {
        dict lappend ruled $layer [list [$net getName] [dict get $spacing $layer] {*}[lrange $rect 1 end]]
      }
    }
  }
  set faults 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach rect [wire_rects $wire] {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $ruled $layer]} continue
      foreach other [dict get $ruled $layer] {
        lassign $other other_name spacing ox0 oy0 ox1 oy1
        set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
        set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
        if {hypot($dx, $dy) >= $spacing} continue
        incr faults
        if {$faults <= 10} {
          puts [format "metal: %s on %s comes %d nm from %s, whose rule asks %d" $name [$layer getName] \
            [expr {max($dx, $dy)}] $other_name $spacing]
        }
      }
    }
  }
  return $faults
}
