# Flat timing across both levels

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set slice_sdc $::env(SLICE_SDC)
file mkdir $reports

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "flat: MISS $text"
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

proc must_exist {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc figure {text} {
  puts "flat: $text"
  puts $::summary $text
}

set summary [open $reports/summary.txt w]

set status [catch {
  puts "flat: $design, mode $mode, corner $corner"

  # Load the cells of one corner in every threshold voltage
  set tag [dict get {slow SS fast FF typ TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [must_exist $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]]
    }
  }

  # The memories have a typical view only, which serves every corner
  foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_liberty [must_exist $platform/lib/NLDM/$memory.lib]
  }

  # Read and link both netlists, the slice's first
  read_verilog [must_exist $slice_netlist]
  if {$design ne "exc_slice"} {
    read_verilog [must_exist $::env(TOP_NETLIST)]
  }
  link_design -hier $design
  puts "flat: linked $design, [llength [get_cells -hierarchical *]] instances"

  # Find the slice copies, each of which must be an instance of the slice netlist
  set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == exc_slice" *] { get_full_name $cell }]]
  if {$design ne "exc_slice"} {
    set expected {}
    for {set index 0} {$index < $::env(SLICE_COUNT)} {incr index} { lappend expected u_slice_$index }
    if {$slices ne $expected} {
      error "the top links the slices as {$slices}, not {$expected}"
    }
    foreach slice $slices {
      if {![get_property [get_cells $slice] is_hierarchical]} { error "$slice is a leaf cell, not the slice netlist" }
      if {![llength [get_cells -quiet $slice/*]]} { error "$slice holds no cells, so the slice netlist is a stub" }
    }
    puts "flat: [llength $slices] slices linked to the slice netlist"
  }

  # Read the parasitics of each level
  if {$design eq "exc_slice"} {
    read_spef [must_exist $slice_spef]
  } else {
    read_spef [must_exist $::env(TOP_SPEF)]
    foreach slice $slices {
      read_spef -path $slice [must_exist $slice_spef]
    }
  }

  # Accept unannotated drivers only on tie cells and dangling outputs
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match TIE* $cell]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1} continue
    lappend bare $name
  }
  if {![regexp {Found (\d+) unannotated} $text -> unannotated]} { error "no count of unannotated drivers" }
  figure "parasitics: $unannotated drivers unannotated, [llength $bare] of them not on tie cells or dangling outputs"
  if {[llength $bare]} { miss "no parasitics on [llength $bare] drivers, such as [lrange $bare 0 4]" }

  # Constraints of the mode, with the clock trees built
  set ::clock_tree_built 1
  read_sdc [must_exist $::env(SDC)]
  set_propagated_clock [all_clocks]

  # Give the slices' memories their own derates, since the top's constraints name only the cap banks
  if {$design ne "exc_slice"} {
    set channel [open [must_exist $slice_sdc]]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        puts "flat: from the slice constraints: [string trim $line]"
        eval $line
      }
    }
    close $channel
  }

  # Totals
  set text [captured {report_worst_slack -max -digits 3}]
  append text [captured {report_tns -max -digits 3}]
  append text [captured {report_worst_slack -min -digits 3}]
  append text [captured {report_tns -min -digits 3}]
  foreach {label pattern} {setup_wns {worst slack max} setup_tns {tns max} hold_wns {worst slack min} hold_tns {tns min}} {
    if {![regexp "$pattern (\[-0-9.\]+)" $text -> value]} { error "no figure '$pattern' from the timer" }
    set totals($label) $value
  }
  figure [format "totals: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $totals(setup_wns) $totals(setup_tns) $totals(hold_wns) $totals(hold_tns)]
  if {$totals(setup_wns) < 0} { miss "setup misses by [expr {-$totals(setup_wns)}] ps" }
  if {$totals(hold_wns) < 0} { miss "hold misses by [expr {-$totals(hold_wns)}] ps" }

  # Worst paths of the whole design
  foreach {side label} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/$label.rpt
  }

  if {$design ne "exc_slice"} {
    # Paths that cross into a slice and out of one
    set inputs {}
    set outputs {}
    foreach slice $slices {
      foreach pin [get_pins $slice/*] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
      }
    }
    foreach {way pins} [list into $inputs out_of $outputs] {
      foreach {side label} {max setup min hold} {
        # Take the worst of the groups' paths, whose slacks the report gives in seconds
        set text [captured [list report_checks -path_delay $side -through $pins -group_path_count 1 -format json]]
        set slack inf
        foreach path [lrange [split [string map {"\"type\": " \x01} $text] \x01] 1 end] {
          if {[regexp {"startpoint": "([^"]*)"} $path -> path_start] && [regexp {"endpoint": "([^"]*)"} $path -> path_end]
              && [regexp {"slack": ([-0-9.eE+]+)} $path -> path_slack] && $path_slack * 1e12 < $slack} {
            lassign [list [expr {$path_slack * 1e12}] $path_start $path_end] slack start end
          }
        }
        set words [string map {_ " "} $way]
        if {$slack == inf} { error "no $label path $words the slices" }
        figure [format "boundary: worst %s path %s the slices %.1f ps, %s to %s" $label $words $slack $start $end]
        report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 \
          -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/boundary_${way}_$label.rpt
      }
    }
  }

  # Worst slack at the endpoints in each slice and in the top's own logic
  set groups [concat $slices [list $design]]
  foreach group $groups {
    set worst($group,max) inf
    set worst($group,min) inf
  }
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set group $design
    if {[regexp {^(u_slice_\d+)/} $name -> owner] && $owner in $slices} { set group $owner }
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < $worst($group,$side)} { set worst($group,$side) $slack }
    }
  }
  figure [format "%-10s %10s %10s" unit "setup ps" "hold ps"]
  foreach group $groups {
    figure [format "%-10s %10.1f %10.1f" [expr {$group eq $design && $design ne "exc_slice" ? "top" : $group}] \
      $worst($group,max) $worst($group,min)]
    if {$worst($group,max) == inf || $worst($group,min) == inf} { miss "$group has no timed register" }
  }
} message]

if {$status} {
  miss "the run stopped: $message"
}
close $summary

if {[llength $failures]} {
  puts "FAIL flat timing $design $mode $corner: [join $failures {; }]"
  exit 1
}
puts "PASS flat timing $design $mode $corner"
