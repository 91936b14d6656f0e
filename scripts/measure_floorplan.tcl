# Floorplan figures of a placed level

set level $::env(LEVEL)
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] .. flow $level setup.tcl]}]

read_libraries slow
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set table $::env(MEASURE_TABLE)
set misses 0

# Record one figure with its target and verdict
set rows {}
proc figure {name value target verdict} {
  lappend ::rows [list $name $value $target $verdict]
  if {$verdict eq "missed"} { incr ::misses }
}

# Count cells and SLVT cells, taps and fillers aside
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "exc_slice"} {
  set used [expr {100 * $area / $core_area}]
  figure slice_utilization_pct [format %.2f $used] "52.0 to 54" \
    [expr {$used >= 52.0 && $used <= 54 ? "met" : "missed"}]
  figure slice_cells $cells "" ""
  figure slice_slvt_cells $slvt "" ""
  set channel [open $table w]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
}

if {$level eq "exc_top"} {
  # Take the slice's figures from its own measurement
  set slice_table $::env(SLICE_TABLE)
  if {![file exists $slice_table]} { error "measure: no slice figures in $slice_table" }
  foreach line [split [string trim [read_text $slice_table] \n] \n] {
    set row [lrange [concat [split $line \t] {{} {}}] 0 3]
    figure {*}$row
    set slice([lindex $row 0]) [lindex $row 1]
  }

  # Outline and aspect ratio
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  figure top_outline_um [format "%.3f x %.3f" $width $height] "" ""
  figure top_aspect_ratio [format %.3f $ratio] "about 4.5" \
    [expr {abs($ratio - 4.5) <= 0.45 ? "met" : "missed, listed in the plan"}]

  # SLVT share of all cells, each slice counted eight times
  figure top_cells $cells "" ""
  set all_cells [expr {$cells + $slice_count * $slice(slice_cells)}]
  set all_slvt [expr {$slvt + $slice_count * $slice(slice_slvt_cells)}]
  set share [expr {100.0 * $all_slvt / $all_cells}]
  figure slvt_share_pct [format %.1f $share] "at most 35" [expr {$share <= 35 ? "met" : "missed"}]

  # Locate the broadcast stages: the trunk in the middle third of the band, each column
  # stage under its own column
  proc centre_x {unit} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[in_units [$inst getName] $unit]} {
        set box [$inst getBBox]
        set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
      }
    }
    if {!$count} { error "measure: no cells of $unit" }
    expr {$sum / $count}
  }
  set slice_left {}
  foreach column {0 1 2 3} {
    set box [[$block findInst u_slice_[expr {2 * $column}]] getBBox]
    lappend slice_left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set x [centre_x u_bc_column_$column]
    figure u_bc_column_${column}_x_um [format %.1f $x] [format "%.1f to %.1f" [lindex $slice_left end] $right] \
      [expr {$x >= [lindex $slice_left end] && $x <= $right ? "met" : "missed"}]
  }
  set first [lindex $slice_left 0]
  set last [expr {$right}]
  set third [expr {($last - $first) / 3}]
  set x [centre_x u_bc_trunk]
  figure u_bc_trunk_x_um [format %.1f $x] [format "%.1f to %.1f" [expr {$first + $third}] [expr {$last - $third}]] \
    [expr {$x >= $first + $third && $x <= $last - $third ? "met" : "missed"}]

  # Count register stages from the sequencer's output register back from each slice's
  # broadcast inputs, the slice's own input register included
  proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
  }
  proc stages_back {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] net passed
      set pending [lrange $pending 1 end]
      if {[list [$net getId] $passed] in $seen} continue
      lappend seen [list [$net getId] $passed]
      if {$passed > 8} { lappend found deeper; continue }
      if {[llength [$net getBTerms]]} { lappend found port; continue }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { lappend found undriven; continue }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} { lappend found macro; continue }
      if {[is_register $inst]} {
        if {[in_units [$inst getName] $::sequencer_unit]} {
          lappend found [expr {$passed + 1}]
          continue
        }
        lappend pending [list [[$inst findITerm D] getNet] [expr {$passed + 1}]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [list [$iterm getNet] $passed]
        }
      }
    }
    lsort -unique $found
  }

  set depths {}
  for {set index 0} {$index < $slice_count} {incr index} {
    set inst [$block findInst u_slice_$index]
    set stages {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set matches 0
      foreach pattern $broadcast_ports { if {[string match $pattern $pin]} { set matches 1 } }
      if {!$matches || [$iterm getNet] eq "NULL"} continue
      set stages [lsort -unique [concat $stages [stages_back [$iterm getNet]]]]
    }
    figure broadcast_cycles_u_slice_$index [join $stages /] "" ""
    lappend depths $stages
  }
  set equal [expr {[llength [lsort -unique $depths]] == 1 && [llength [lindex $depths 0]] == 1}]
  set depth [lindex $depths 0 0]
  figure broadcast_cycles [expr {$equal ? $depth : "unequal"}] "equal, at most 6" \
    [expr {$equal && [string is integer -strict $depth] && $depth <= 6 ? "met" : "missed"}]
}

# Print the table
puts [format "%-28s %-22s %-18s %s" figure value target verdict]
foreach row $rows {
  puts [format "%-28s %-22s %-18s %s" {*}$row]
}
if {$misses} {
  puts "measure: $misses figures miss their targets"
  exit 1
}
