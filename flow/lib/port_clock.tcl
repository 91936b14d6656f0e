# Clock of the input registers

# Clock the registers that capture from the clock's input ports one buffer nearer the
# root, where the tree reaches them later than the registers' mean less the margin.
# The port delays count from the mean with a minimum of 0, so such a register would
# otherwise get hold buffers on its port path. Registers behind a clock gate stay.
# Leave out ports that reach every register, such as the scan enable. Read the
# constraints again afterwards, because the mean moves. Returns the number moved.
proc advance_input_registers {clock margin {left_out {}} {most_sinks 12}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  set corners $::timing_corners

  # Find the registers that capture from the ports
  set ports {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $left_out || [sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
    lappend ports $port
  }
  set registers [dict create]
  set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set capture [get_property $path endpoint_clock]
    if {$capture eq "" || [get_name $capture] ne $clock} continue
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} { dict set registers [$inst getName] $inst }
  }

  # Keep those behind buffers alone that come late at a corner, by leaf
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
    if {[tap_above $leaf] eq ""} continue
    dict lappend late $leaf $name
  }
  set moved [lsort [concat {*}[dict values $late]]]
  puts [format "clock: %d registers capture from %d inputs of %s, %d of them later than the mean less %s, %d of those behind a clock gate" \
    [dict size $registers] [llength $ports] $clock [expr {[llength $moved] + $gated}] $margin $gated]
  if {![llength $moved]} { return 0 }
  set before [arrival_table $clock $moved $corners]

  # Hang each group of at most most_sinks registers on a buffer of its own
  set count 0
  set spread_before [spread_table $clock $corners]
  set buffers {}
  dict for {leaf names} $late {
    foreach group [split_by_place $block $names $most_sinks] {
      set name input_registers_${count}_clock
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set xs {}
      set ys {}
      foreach register $group {
        set inst [$block findInst $register]
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set parent [net_driver [[$leaf findITerm A] getNet]]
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

  # Remove the leaves that the move left without loads
  set emptied 0
  foreach leaf [dict keys $late] {
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr emptied
  }
  if {$emptied} { puts "clock: $emptied leaves left without registers removed" }

  # Size up the buffers whose registers see more than the tree's slew limit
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

  # Report arrivals and the mean before and after
  set after [arrival_table $clock $moved $corners]
  set spread_after [spread_table $clock $corners]
  foreach corner $corners {
    set mean_before [dict get $means $corner]
    set mean_after [mean_clock_arrival $clock $corner]
    lassign [dict get $before $corner] least_before average_before most_before
    lassign [dict get $after $corner] least_after average_after most_after
    puts [format "clock: at %s %d registers on %d buffers, from %.1f to %.1f ps (mean %.1f) to %.1f to %.1f ps (mean %.1f), %s registers' mean %.1f to %.1f ps" \
      $corner [llength $moved] $count $least_before $most_before $average_before $least_after $most_after \
      $average_after $clock $mean_before $mean_after]
    puts [format "clock: at %s all %s registers from %.1f to %.1f ps before, %.1f to %.1f ps after" $corner $clock \
      {*}[dict get $spread_before $corner] {*}[dict get $spread_after $corner]]
  }
  return [llength $moved]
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
