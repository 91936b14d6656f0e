# Scan insertion by database edits

# Name the scan twin of a flip-flop master, or nothing for other cells
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    return SDFHx${drive}_$flavour
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    return SDFLx${drive}_$flavour
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "no scan twin for $master: synthesis must map registers to DFFHQN or DFFLQN"
  }
  return ""
}

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Area of the standard cells once every flip-flop is a scan flip-flop
proc area_after_scan_swap {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Swap every flip-flop for its scan twin and tie its enable to the scan enable net
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    # Recreate the instance, since the twin has more pins than the master
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops"

  # Open the clock gates of synthesis in shift, so that every flip-flop takes the shift clock.
  # The gates that the RTL places keep their own test enable.
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq "NULL" || [llength [$tie getBTerms]]} continue
    set driver [net_driver $tie]
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan: the test enable of clock gate [$inst getName] is driven by neither a port nor a tie"
    }
    $test_enable disconnect
    remove_idle_tie $tie
    $test_enable connect $enable_net
    incr opened
  }
  puts "scan: $opened clock gates open in shift"
  return $swapped
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order cells along a serpentine: slabs of the given width stepped along the axis,
# each slab walked across it in turn, so that neighbours in the list stay close
proc serpentine {insts axis ascending slab} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$axis eq "x"} {
      set along $x
      set across $y
    } else {
      set along $y
      set across $x
    }
    set index [expr {int(floor($along / $slab))}]
    if {!$ascending} { set index [expr {-$index}] }
    lappend keyed [list $index $across $inst]
  }
  set ordered {}
  set slabs [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set upward 1
  foreach index $slabs {
    set members [lsearch -all -inline -index 0 -integer $keyed $index]
    set members [lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members { lappend ordered [lindex $item 2] }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Order cells out and back: the half below the median across the axis runs ascending
# and the other half returns, so that a chain starts and ends on the same side.
# Returns the two halves.
proc out_and_back {insts axis slab} {
  set across [expr {$axis eq "x" ? 1 : 0}]
  set coordinates [lsort -real [lmap inst $insts {lindex [$inst getLocation] $across}]]
  set median [lindex $coordinates [expr {[llength $coordinates] / 2}]]
  set outward {}
  set back {}
  foreach inst $insts {
    if {[lindex [$inst getLocation] $across] < $median} {
      lappend outward $inst
    } else {
      lappend back $inst
    }
  }
  list [serpentine $outward $axis 1 $slab] [serpentine $back $axis 0 $slab]
}

# Net of an output pin, made if the pin is open
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set name "scan_[$inst getId]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Net of a port, made if the port is open
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Take a scan output port off the constant that drives it in the RTL, and
# return what the chain must now drive: {pin ITERM} or {port NET}
proc free_scan_output {name} {
  set net [port_net $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    return [list port $net]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]

  # A hardened block's scan output already drives the port
  if {[[$inst getMaster] isBlock]} {
    return [list port $net]
  }

  # Keep the port buffer and cut its input from the tie cell
  if {[regexp {^(BUF|HB)} $master]} {
    set input [$inst findITerm A]
    set tie [$input getNet]
    $input disconnect
    remove_idle_tie $tie
    return [list pin $input]
  }
  if {[regexp {^TIE} $master] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    return [list port $net]
  }
  error "scan: $name is driven by $master, not by a constant of its own"
}

# Remove a tie cell that drives nothing any more
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} return
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Join a list of scan flip-flops behind a source net and return the last output net
proc join_chain {source flops} {
  set previous $source
  foreach flop $flops {
    set input [$flop findITerm SI]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    set previous [output_net [$flop findITerm QN]]
  }
  return $previous
}

# Drive the end of a chain from the last net
proc drive_sink {net sink} {
  lassign $sink kind object
  if {$kind eq "pin"} {
    $object connect $net
    return
  }

  # Move the port onto the chain's last net
  if {$object eq $net} return
  foreach bterm [$object getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [$object getITerms]] == 0} {
    odb::dbNet_destroy $object
  }
}

# Wire length of a chain from pin to pin, in microns
proc chain_length {flops} {
  set length 0.0
  set previous ""
  foreach flop $flops {
    set here [$flop getLocation]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                                 + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  microns $length
}
