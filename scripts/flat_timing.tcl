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

# Tell whether a cell's output pin reaches an input pin or a port
proc drives_anything {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]}
}

proc finite {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc figure {text} {
  puts "flat: $text"
  puts $::summary $text
}

set summary [open $reports/summary.txt w]

set status [catch {
  figure "run: $design, mode $mode, corner $corner"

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

  # Registers and clock gates that no clock reaches
  set clock_pins [all_registers -clock_pins]
  set gates [get_cells -quiet -hierarchical -filter is_clock_gate]
  set unclocked {}
  foreach pin $clock_pins {
    if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
  }
  foreach cell $gates {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    }
  }
  figure "clocks: [llength $clock_pins] register clock pins and [llength $gates] clock gates, [llength $unclocked] of them without a clock"
  if {[llength $unclocked]} {
    miss "[llength $unclocked] register clock pins or clock gate outputs carry no clock, such as [lrange $unclocked 0 4]"
  }

  # Timing checks: data pins of registers and memories, clock gate enables and output ports
  set checks [all_registers -data_pins]
  foreach cell $gates {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} { lappend checks $pin }
    }
  }
  foreach port [all_outputs] { lappend checks [sta::get_port_pin $port] }

  # Sort each unit's checks into timed, held constant and unconstrained
  set units [concat $slices [list $design ports]]
  foreach unit $units {
    set timed($unit) 0
    set held($unit) {}
    set worst($unit,max) inf
    set worst($unit,min) inf
  }
  set stopped {}
  set setup_excepted {}
  set loose {}
  set dangling {}
  foreach {source pins} [list check $checks end [sta::endpoints]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      set unit $design
      if {[get_property $pin is_port]} {
        set unit ports
      } elseif {[regexp {^(u_slice_\d+)/} $name -> owner] && $owner in $slices} {
        set unit $owner
      }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held($unit) $pin
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {[finite $setup] && [finite $hold]} {
        incr timed($unit)
        set worst($unit,max) [expr {min($worst($unit,max), $setup)}]
        set worst($unit,min) [expr {min($worst($unit,min), $hold)}]
        continue
      }

      # The constraints may time a scan port's setup in shift alone: such an endpoint keeps its hold
      # check, and its hold path must start at a scan input or end at a scan output
      if {![finite $setup] && [finite $hold]} {
        set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
        set start [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
        if {[string match scan_in* $start] || [string match scan_out* $name]} {
          lappend setup_excepted $name
          set worst($unit,min) [expr {min($worst($unit,min), $hold)}]
          continue
        }
      }

      # A cell output that drives nothing ends a path but carries no check
      if {$source eq "end" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && ![drives_anything $pin]} {
        lappend dangling $name
        continue
      }

      # A path may end at the input of a gate that a constant holds, with no check beyond it
      set values [lmap out [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
        sta::pin_sim_logic_value $out
      }]
      if {$source eq "end" && [llength $values] && "X" ni $values} {
        lappend stopped $pin
      } else {
        lappend loose $name
      }
    }
  }
  if {[llength $loose]} { miss "[llength $loose] endpoints are unconstrained, such as [lrange $loose 0 4]" }
  if {[llength $setup_excepted]} {
    figure "setup in shift alone: [llength $setup_excepted] endpoints of the scan ports, such as [lrange $setup_excepted 0 4]"
  }
  figure "untimed: [llength $dangling] cell outputs drive nothing[expr {[llength $dangling] ? [format {, such as %s} [lrange $dangling 0 4]] : {}}]"

  # Cross-check with the timer's own search for unclocked registers and unconstrained endpoints
  set text [string trim [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]]
  if {$text ne ""} { miss "check_setup: [join [lrange [split $text \n] 0 5] { / }]" }

  # Worst slack of each unit
  figure [format "%-14s %7s %8s %9s %9s" unit timed constant "setup ps" "hold ps"]
  foreach unit $units {
    if {$unit eq "ports" && !$timed(ports)} continue
    set label [expr {$unit eq $design && $design ne "exc_slice" ? "top" : $unit}]
    figure [format "%-14s %7d %8d %9.1f %9.1f" $label $timed($unit) [llength $held($unit)] $worst($unit,max) $worst($unit,min)]
    if {!$timed($unit)} { miss "$label has no timed endpoint" }
  }

  if {$design ne "exc_slice"} {
    # The slice alone at the same mode and corner, from its own run of this script
    set channel [open [must_exist $::env(SLICE_ALONE)]]
    set text [read $channel]
    close $channel
    if {![regexp -line "^run: exc_slice, mode $mode, corner $corner\$" $text]} {
      error "$::env(SLICE_ALONE) is not the slice alone in mode $mode at the $corner corner"
    }
    if {![regexp -line {^exc_slice\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $text -> alone_timed alone_held alone_setup alone_hold]
        || ![regexp -line {^ports\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $text -> port_timed port_held port_setup port_hold]
        || ![regexp -line {^without port paths: setup (\S+) ps, hold (\S+) ps$} $text -> inner_setup inner_hold]} {
      error "no figures of the slice alone in $::env(SLICE_ALONE)"
    }
    figure [format "%-14s %7d %8d %9.1f %9.1f" "slice alone" $alone_timed $alone_held $alone_setup $alone_hold]
    figure [format "%-14s %7d %8d %9.1f %9.1f" "  its ports" $port_timed $port_held $port_setup $port_hold]
    figure [format "%-14s %7s %8s %9.1f %9.1f" "  no port path" "" "" $inner_setup $inner_hold]

    # A copy times the slice's inner paths as the slice alone does, and paths from the top can only be worse.
    # The tolerance covers the clock slew at the slice's pin, which differs between the two runs.
    set copy_tolerance 1.0
    foreach slice $slices {
      foreach {side label limit} [list max setup $inner_setup min hold $inner_hold] {
        if {$worst($slice,$side) > $limit + $copy_tolerance} {
          miss [format "%s reads %s %.1f ps, above the slice alone's %.1f ps without port paths, so the flat run misses paths inside it" \
            $slice $label $worst($slice,$side) $limit]
        }
      }
    }
  }

  # Name the source of each constant: the mode's case analysis or the netlist's tie cells
  set channel [open $::env(SDC)]
  set cases [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set_case_analysis\s}]
  close $channel
  set constants [concat {*}[lmap unit $units { set held($unit) }]]
  foreach line $cases {
    if {![regexp {^\s*set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} { error "unparsed case analysis: $line" }
    eval unset_case_analysis $objects
  }
  set by_case [llength [lsearch -all [lmap pin $constants { sta::pin_sim_logic_value $pin }] X]]
  set by_case_stopped 0
  foreach pin $stopped {
    set cell [get_property $pin instance]
    set values [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::pin_sim_logic_value $out }]
    if {"X" in $values} { incr by_case_stopped }
  }
  foreach line $cases { eval $line }
  set cause [expr {[llength $cases] ? "[join [lmap line $cases { string trim $line }] { and }] in $::env(SDC)" : "no case analysis"}]
  figure "untimed: [expr {[llength $constants] - $by_case}] checks held constant by tie cells, $by_case by $cause"
  figure "untimed: [llength $stopped] gate inputs end paths at gates held constant, $by_case_stopped of them by the case analysis"
  if {$by_case_stopped < [llength $stopped]} {
    miss "[expr {[llength $stopped] - $by_case_stopped}] gate inputs end paths at gates that tie cells hold constant, such as [lrange [lmap pin $stopped { get_full_name $pin }] 0 4]"
  }

  if {$design eq "exc_slice"} {
    # The slice's inner paths alone, for the comparison with its copies in the top
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
    set text [captured {report_worst_slack -max -digits 3}]
    append text [captured {report_worst_slack -min -digits 3}]
    if {![regexp {worst slack max ([-0-9.]+)} $text -> inner_setup] || ![regexp {worst slack min ([-0-9.]+)} $text -> inner_hold]} {
      error "no worst slack without port paths"
    }
    figure [format "without port paths: setup %.1f ps, hold %.1f ps" $inner_setup $inner_hold]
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
