# Scan chain order by clock leaf

# Count the loads of a net: input pins and output ports
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Follow a net back through buffers and inverters to the scan stop that drives it.
# Returns {kind object path}: kind is flop, latch, slice or port, object the instance,
# the slice's output pin or the port, and path the inputs passed, nearest the load first.
# The placement repairs put inverters on a few chain nets.
proc scan_source {net} {
  set path {}
  while 1 {
    if {$net eq "NULL"} { error "scan: a chain net is open" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $path] }
      }
      error "scan: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list slice $driver $path] }
    if {[is_scan_flop $inst]} { return [list flop $inst $path] }
    if {[regexp {^DLL} [$master getName]]} { return [list latch $inst $path] }
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      error "scan: net [$net getName] on a chain is driven by [$master getName] [$inst getName]"
    }
    set input [$inst findITerm A]
    lappend path $input
    set net [$input getNet]
  }
}

# Count the inverters among the cells of the given inputs
proc inversions {inputs} {
  llength [lsearch -all -regexp [lmap input $inputs { [[$input getInst] getMaster] getName }] {^(INV|CKINV)}]
}

# Pin at which a run of flip-flops hands over to the next stop: the input furthest
# up the cells that serve the chain alone, so that these cells move with it and a
# cell shared with other loads stays where it is. Returns the pin and the number of
# inverters left behind.
proc run_tail {stop_input path} {
  set tail $stop_input
  set kept 0
  foreach input $path {
    if {[net_loads [[[$input getInst] findITerm Y] getNet]] != 1} break
    set tail $input
    incr kept
  }
  list $tail [inversions [lrange $path $kept end]]
}

# Trace one chain back from its scan output port to its scan input port. Returns the
# runs of flip-flops between other stops, each {flops head tail lost}: the flip-flops
# in shift order, the net ahead of the first, the pin behind the last and the number
# of inverters that joining the flip-flops directly leaves out.
proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set stop_input [$block findBTerm "scan_out\[$chain\]"]
  if {$stop_input eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
  set net [$stop_input getNet]
  set runs {}
  set flops {}
  set tail ""
  while 1 {
    lassign [scan_source $net] kind object path
    if {$kind eq "flop"} {
      if {[llength $flops]} {
        incr lost [inversions $path]
      } else {
        lassign [run_tail $stop_input $path] tail lost
      }
      set flops [linsert $flops 0 $object]
      set stop_input [$object findITerm SI]
      set net [$stop_input getNet]
      continue
    }

    # Close the run behind any other stop
    if {[llength $flops]} {
      set runs [linsert $runs 0 [list $flops [[[lindex $flops 0] findITerm SI] getNet] $tail $lost]]
      set flops {}
    }
    switch $kind {
      port {
        if {[$object getName] ne "scan_in\[$chain\]"} {
          error "scan: chain $chain starts at [$object getName]"
        }
        return $runs
      }
      latch {
        set stop_input [$object findITerm D]
      }
      slice {
        set name [[$object getMTerm] getName]
        if {![regexp {^scan_out\[(\d+)\]$} $name -> index]} {
          error "scan: chain $chain passes [[$object getInst] getName] at $name"
        }
        set stop_input [[$object getInst] findITerm "scan_in\[$index\]"]
      }
    }
    set net [$stop_input getNet]
  }
}

# Location of a pin's instance or port, in database units
proc pin_location {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  [$pin getInst] getLocation
}

# Location of what drives a net, in database units
proc net_origin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# Manhattan distance between two locations
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order the flip-flops of one clock by leaf, latest leaf first, so that hops between
# leaves go from a later clock to an earlier one. Of the leaves within the tolerance
# (ps at the slow corner) of the latest one left, the one nearest the previous
# flip-flop comes next. No hop then climbs by more than the tolerance, and the chain
# does not cross the block at every leaf. Each leaf is walked along a serpentine from
# its end nearer the previous flip-flop. Built backward, the order grows from the
# origin toward the first flip-flop, earliest leaf first. The leaf nearest the run's
# exit, where given, ends the run whatever its arrival, so that the hop to the next
# stop stays short: that hop carries the half period to a lock-up latch or the output
# delay of a scan output. Returns the order and the number of leaves.
proc order_run_by_leaf {flops origin backward tolerance slab {exit ""}} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set first [lindex $members 0]
    set clock [clock_root [$first findITerm CLK]]
    set arrival [lindex [clock_arrivals $clock [get_pins "[$first getName]/CLK"] slow] 1]
    lappend keyed [list $arrival [serpentine $members x 1 $slab]]
  }
  set closing {}
  if {$exit ne "" && [llength $keyed] > 1} {
    set best [nearest_walk $keyed $exit]
    set closing [lindex $keyed $best 1]
    set keyed [lreplace $keyed $best $best]
    if {[distance $exit [[lindex $closing 0] getLocation]] > [distance $exit [[lindex $closing end] getLocation]]} {
      set closing [lreverse $closing]
    }
  }
  set remaining [lsort -real [expr {$backward ? "-increasing" : "-decreasing"}] -index 0 $keyed]

  # Built backward, the run starts at its exit; built forward, it ends there
  set order {}
  set here $origin
  if {[llength $closing] && $backward} {
    set order [lreverse $closing]
    set here [[lindex $closing end] getLocation]
  }
  while {[llength $remaining]} {
    set best [nearest_walk $remaining $here $tolerance]
    set walk [lindex $remaining $best 1]
    if {[distance $here [[lindex $walk end] getLocation]] < [distance $here [[lindex $walk 0] getLocation]]} {
      set walk [lreverse $walk]
    }
    if {$backward} {
      set order [concat [lreverse $walk] $order]
    } else {
      set order [concat $order $walk]
    }
    set here [[lindex $walk end] getLocation]
    set remaining [lreplace $remaining $best $best]
  }
  if {[llength $closing] && !$backward} {
    set order [concat $order [lreverse $closing]]
  }
  list $order [dict size $leaves]
}

# Index of the walk with an end nearest a location, among the {arrival walk} items, in
# order, whose arrival lies within the tolerance of the first one's
proc nearest_walk {items here {tolerance inf}} {
  set bound [lindex $items 0 0]
  set best 0
  set best_distance inf
  set index 0
  foreach item $items {
    if {abs([lindex $item 0] - $bound) > $tolerance} break
    set walk [lindex $item 1]
    set near [expr {min([distance $here [[lindex $walk 0] getLocation]],
                        [distance $here [[lindex $walk end] getLocation]])}]
    if {$near < $best_distance} {
      set best $index
      set best_distance $near
    }
    incr index
  }
  return $best
}

# Remove a net that drives nothing, with the buffers and inverters that fed only it
proc drop_idle_net {name} {
  set block [ord::get_db_block]
  set removed 0
  while {$name ne ""} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0} break
    set driver [net_driver $net]
    set name ""
    if {$driver ne ""} {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} { set name [$input getName] }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Join a run again in a new order, between the same head net and tail pin. With an
# odd number of inverters left out, an inverter ahead of the tail keeps the chain's
# polarity, which the shift patterns assume.
proc rejoin_run {order head tail lost name} {
  set replaced {}
  foreach flop $order {
    set input [$flop findITerm SI]
    lappend replaced [[$input getNet] getName]
    $input disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }
  if {$lost % 2} {
    set previous [chain_inverter $previous [lindex $order end] $tail $name]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    lappend replaced [$old getName]
    $tail disconnect
    $tail connect $previous
  }
  set removed 0
  foreach name [lsort -unique $replaced] {
    incr removed [drop_idle_net $name]
  }
  return $removed
}

# Put an inverter on a net beside the pin that it will drive, in the fence of the
# flip-flop ahead of it, and return its output net
proc chain_inverter {net flop pin name} {
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
  [$inverter findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_y]
  [$inverter findITerm Y] connect $output
  $inverter setLocation {*}[pin_location $pin]
  $inverter setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} { $group addInst $inverter }
  return $output
}

# Order the flip-flops inside each run of one clock of every chain by clock leaf, so
# that shift hold needs few buffers. Run it with the clock tree built and its arrivals
# propagated, before hold repair. The chains keep their flip-flops, their stops and
# their lock-up latches. A tolerance of 5 ps keeps most of the gain of a strict order
# by arrival at a third of its wire.
proc order_chains_by_leaf {chains {tolerance 5.0} {slab 2.16}} {
  set removed 0
  set inverters 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set runs [trace_scan_chain $chain]
    set before {}
    set after {}
    set groups 0
    set last [expr {[llength $runs] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $runs $index] flops head tail lost
      set clocks [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
      if {[llength $clocks] != 1} {
        error "scan: chain $chain runs on [join $clocks {, }] with no lock-up latch between"
      }
      # Build the last run back from its end, so that it ends beside the scan output,
      # whose output delay leaves half a period
      if {$index == $last} {
        lassign [order_run_by_leaf $flops [pin_location $tail] 1 $tolerance $slab [pin_location $tail]] order leaves
      } else {
        lassign [order_run_by_leaf $flops [net_origin $head] 0 $tolerance $slab [pin_location $tail]] order leaves
      }
      incr groups $leaves
      if {$lost % 2} { incr inverters }
      incr removed [rejoin_run $order $head $tail $lost scan_order_inverter_$inverters]
      set before [concat $before $flops]
      set after [concat $after $order]
    }
    puts [format "scan: chain %d holds %d flip-flops in %d runs and %d leaf groups, %.0f um before and %.0f um after" \
      $chain [llength $after] [llength $runs] $groups [chain_length $before] [chain_length $after]]
  }
  puts "scan: $removed buffers and inverters between flip-flops removed, $inverters inverters added"

  # Estimate the nets that changed
  estimate_parasitics -placement
}
