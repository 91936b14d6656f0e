# Clock of the input registers

# Registers that capture from the clock's input ports, by name. Ports that reach every
# register, such as the scan enable, are left out.
proc input_registers {clock left_out} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $left_out || [sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
    lappend ports $port
  }
  path_registers [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint $clock
}

# Registers that launch to the clock's output ports, by name
proc output_registers {clock} {
  path_registers [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] startpoint $clock
}

# Flip-flops at the given end of the paths, where the clock of that end is the given one
proc path_registers {paths end clock} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach path $paths {
    set edge [get_property $path ${end}_clock]
    if {$edge eq "" || [get_name $edge] ne $clock} continue
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} { dict set registers [$inst getName] $inst }
  }
  return $registers
}

# Print how far the registers on the clock's port paths lie from the mean of all its
# registers at each corner, as sign-off's port skew reads it, and mark a spread beyond
# the bound. Returns the largest distance over the corners.
proc report_port_spread {stage clock left_out bound} {
  set names [lsort [dict keys [dict merge [input_registers $clock $left_out] [output_registers $clock]]]]
  set most 0.0
  foreach corner $::timing_corners {
    set mean [mean_clock_arrival $clock $corner]
    set early {}
    set late {}
    set worst ""
    set worst_distance -1
    foreach name $names {
      lassign [clock_arrivals $clock [list [get_pins $name/CLK]] $corner] arrival
      set distance [expr {$arrival - $mean}]
      if {abs($distance) > $worst_distance} {
        set worst_distance [expr {abs($distance)}]
        set worst [format "%s at %.1f" $name $arrival]
      }
      lappend early $distance
    }
    set least [tcl::mathfunc::min {*}$early]
    set largest [tcl::mathfunc::max {*}$early]
    set over [llength [lmap distance $early { if {abs($distance) > $bound} { set distance } else continue }]]
    set most [expr {max($most, $worst_distance)}]
    puts [format "%s: port registers of %s at %s: %d from %+.1f to %+.1f ps about the mean %.1f, worst %s%s" \
      $stage $clock $corner [llength $names] $least $largest $mean $worst \
      [expr {$over ? [format ", MISS %d beyond %s ps" $over $bound] : ""}]]
  }
  return $most
}

# Clock each input register that the tree reaches after the registers' mean from the
# tree node whose arrival lies nearest that mean, so that its port path needs no hold
# buffer. The port delays count from the mean with a minimum of 0. A register may hang
# on the net that feeds its leaf, or on a buffer of its own one level further up; it
# moves only where that lands it nearer the mean than its leaf and within the bound at
# every corner. After the move each register is measured again, and one that lands
# beyond the bound goes back to its leaf and keeps its hold buffer. Registers behind a
# clock gate stay. Read the constraints again afterwards, because the mean moves.
# Returns the number moved.
proc advance_input_registers {clock margin {left_out {}} {most_sinks 12} {bound 35}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  set corners $::timing_corners
  set registers [input_registers $clock $left_out]

  # Late registers, by leaf
  set means {}
  foreach corner $corners { dict set means $corner [mean_clock_arrival $clock $corner] }
  set late {}
  set gated 0
  foreach name [dict keys $registers] {
    if {[arrival_past_mean $clock [get_pins $name/CLK] $means] <= -$margin} continue
    set leaf [net_driver [[[dict get $registers $name] findITerm CLK] getNet]]
    if {$leaf eq "" || ![ungated_buffer $leaf]} {
      incr gated
      continue
    }
    dict lappend late $leaf $name
  }
  set count_late [tcl::mathop::+ 0 {*}[lmap names [dict values $late] { llength $names }]]
  puts [format "clock: %d registers capture from inputs of %s, %d of them later than the mean less %s, %d of those behind a clock gate" \
    [dict size $registers] $clock [expr {$count_late + $gated}] $margin $gated]

  # Predict where each lands on the net above its leaf and on a buffer of its own on the
  # net above that, from the arrivals at the leaf's and its parent's inputs and the
  # leaf's own stage, and keep the nearest to the mean
  set direct {}
  set buffered {}
  set kept 0
  dict for {leaf names} $late {
    set parent [net_driver [[$leaf findITerm A] getNet]]
    set tap [tap_above $leaf]
    foreach name $names {
      set choice stay
      set best [distance_from_mean $clock [list [get_pins $name/CLK]] $means 0]
      set leaf_input [get_pins [$leaf getName]/A]
      set stage {}
      foreach corner $corners {
        dict set stage $corner [expr {[lindex [clock_arrivals $clock [list [get_pins $name/CLK]] $corner] 0] \
          - [lindex [clock_arrivals $clock [list $leaf_input] $corner] 0]}]
      }
      set on_parent [distance_from_mean $clock [list $leaf_input] $means 0]
      if {$on_parent < $best} {
        set choice direct
        set best $on_parent
      }
      if {$tap ne "" && $parent ne ""} {
        set worst 0.0
        foreach corner $corners {
          set arrival [expr {[lindex [clock_arrivals $clock [list [get_pins [$parent getName]/A]] $corner] 0] \
            + [dict get $stage $corner]}]
          set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
        }
        if {$worst < $best} {
          set choice buffered
          set best $worst
        }
      }
      if {$choice eq "stay" || $best > $bound} {
        incr kept
        continue
      }
      if {$choice eq "direct"} {
        dict lappend direct $leaf $name
      } else {
        dict lappend buffered $leaf $name
      }
    }
  }
  set moved [lsort [concat {*}[dict values $direct] {*}[dict values $buffered]]]
  puts [format "clock: %d late registers predicted within %s ps of the mean, %d on the nets above their leaves and %d on buffers of their own; %d keep their leaves" \
    [llength $moved] $bound [llength [concat {*}[dict values $direct]]] [llength [concat {*}[dict values $buffered]]] $kept]
  if {![llength $moved]} { return 0 }
  set before [arrival_table $clock $moved $corners]
  set spread_before [spread_table $clock $corners]
  set homes {}

  # Hang the first kind on the net above the leaf
  dict for {leaf names} $direct {
    set net [[$leaf findITerm A] getNet]
    foreach name $names {
      set pin [[$block findInst $name] findITerm CLK]
      dict set homes $name [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
  }

  # Hang each group of at most most_sinks of the second kind on a buffer of its own
  set count 0
  set buffers {}
  dict for {leaf names} $buffered {
    set parent [net_driver [[$leaf findITerm A] getNet]]
    foreach group [split_by_place $block $names $most_sinks] {
      set name input_registers_${count}_clock
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set xs {}
      set ys {}
      foreach register $group {
        set pin [[$block findInst $register] findITerm CLK]
        dict set homes $register [$pin getNet]
        $pin disconnect
        $pin connect $net
        lassign [[$block findInst $register] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      [$buffer findITerm A] connect [tap_above $leaf]

      # Place the buffer halfway from the skipped driver to its registers. Beside the
      # driver its own wire was too long for the slew limit, and among the registers the
      # stub on the tap slowed the other branches of the tap by up to 25 ps.
      lassign [$parent getLocation] x y
      set x [expr {round(($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2)}]
      set y [expr {round(($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[$parent getGroup] ne "NULL"} { [$parent getGroup] addInst $buffer }
      lappend buffers $buffer
      incr count
    }
  }
  size_input_register_buffers $buffers

  # Measure each moved register again, with the mean that the move gives, and send back
  # those that land beyond the bound, until none does
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set now {}
    foreach corner $corners { dict set now $corner [mean_clock_arrival $clock $corner] }
    set back {}
    foreach name $moved {
      if {[distance_from_mean $clock [list [get_pins $name/CLK]] $now 0] > $bound} { lappend back $name }
    }
    if {![llength $back]} break
    foreach name $back {
      set pin [[$block findInst $name] findITerm CLK]
      $pin disconnect
      $pin connect [dict get $homes $name]
    }
    set moved [lmap name $moved { if {$name in $back} continue else { set name } }]
    puts "clock: [llength $back] moved registers landed beyond $bound ps of the mean and went back to their leaves"
  }
  if {$round == 4} { error "clock: moved input registers still land beyond $bound ps of the mean after 4 rounds" }

  # Remove the buffers that lost all their registers, and the leaves that the move left
  # without loads
  set emptied 0
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr emptied
  }
  foreach leaf [lsort -unique [concat [dict keys $direct] [dict keys $buffered]]] {
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr emptied
  }
  if {$emptied} { puts "clock: $emptied buffers left without registers removed" }
  estimate_parasitics -placement
  if {![llength $moved]} { return 0 }

  # Report arrivals and the mean before and after
  set after [arrival_table $clock $moved $corners]
  set spread_after [spread_table $clock $corners]
  foreach corner $corners {
    set mean_after [mean_clock_arrival $clock $corner]
    lassign [dict get $before $corner] least_before average_before most_before
    lassign [dict get $after $corner] least_after average_after most_after
    puts [format "clock: at %s %d registers moved, from %.1f to %.1f ps (mean %.1f) to %.1f to %.1f ps (mean %.1f), %s registers' mean %.1f to %.1f ps" \
      $corner [llength $moved] $least_before $most_before $average_before $least_after $most_after \
      $average_after $clock [dict get $means $corner] $mean_after]
    puts [format "clock: at %s all %s registers from %.1f to %.1f ps before, %.1f to %.1f ps after" $corner $clock \
      {*}[dict get $spread_before $corner] {*}[dict get $spread_after $corner]]
  }
  return [llength $moved]
}

# Size up the buffers whose registers see more than the tree's slew limit
proc size_input_register_buffers {buffers} {
  if {![llength $buffers]} return
  set sizes [lrange $::clock_buffers [lsearch $::clock_buffers $::clock_leaf_buffer] end]
  foreach size [lrange $sizes 1 end] {
    estimate_parasitics -placement
    set slow {}
    foreach buffer $buffers {
      if {[clock_slew $buffer] > $::clock_max_slew} { lappend slow $buffer }
    }
    if {![llength $slow]} break
    foreach buffer $slow { $buffer swapMaster [[ord::get_db] findMaster $size] }
    puts "clock: [llength $slow] buffers of the input registers made $size for their slew"
  }
  estimate_parasitics -placement
  set slews [lmap buffer $buffers { clock_slew $buffer }]
  puts [format "clock: largest slew at the input registers %.1f ps" [tcl::mathfunc::max {*}$slews]]
}

# Largest distance of the pins' arrivals from the means over the corners, plus an offset
proc distance_from_mean {clock pins means offset} {
  set most 0.0
  dict for {corner mean} $means {
    lassign [clock_arrivals $clock $pins $corner] least average latest
    set most [expr {max($most, abs($least + $offset - $mean), abs($latest + $offset - $mean))}]
  }
  return $most
}

# Largest amount by which a clock pin comes after the mean at the given corners
proc arrival_past_mean {clock pin means} {
  set most -inf
  dict for {corner mean} $means {
    lassign [clock_arrivals $clock [list $pin] $corner] arrival
    set most [expr {max($most, $arrival - $mean)}]
  }
  return $most
}

# {corner {least mean most}} of the clock pins of the named registers
proc arrival_table {clock names corners} {
  set pins [lmap name $names { get_pins $name/CLK }]
  set table {}
  foreach corner $corners { dict set table $corner [clock_arrivals $clock $pins $corner] }
  return $table
}

# Largest slew at the clock pins that a buffer drives
proc clock_slew {buffer} {
  set most 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set most [expr {max($most, [get_property $pin slew_max])}]
  }
  return $most
}

# {corner {least most}} of all the clock's flip-flops
proc spread_table {clock corners} {
  set pins [register_clock_pins *]
  set table {}
  foreach corner $corners {
    lassign [clock_arrivals $clock $pins $corner] least mean most
    dict set table $corner [list $least $most]
  }
  return $table
}

# The net that feeds the driver of a leaf's input, or nothing where the leaf hangs on
# the clock port itself
proc tap_above {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {[llength [$net getBTerms]]} { return "" }
  set parent [net_driver $net]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} { return "" }
  return [[$parent findITerm A] getNet]
}

# Split registers into groups of at most the given size, halving each group across
# its wider side
proc split_by_place {block names size} {
  if {[llength $names] <= $size} { return [list $names] }
  set points {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend points [list $name $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  concat [split_by_place $block $first $size] [split_by_place $block $second $size]
}
