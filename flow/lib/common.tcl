# Shared flow procedures

# Read the technology, the cells of every threshold voltage and the macros. With
# several corners, each gets its own libraries in one session.
proc read_libraries {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set scope [expr {$several ? [list -corner $corner] : {}}]
    set tag [dict get {slow SS fast FF typ TT} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
      }
    }
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty {*}$scope $lib
    }
  }
}

# Run a command with the SLVT cells barred
proc without_slvt {args} {
  set_dont_use *_ASAP7_75t_SL
  set status [catch {uplevel 1 $args} result options]
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::dont_use_cells
  return -options $options $result
}

# Place globally with the SLVT cells barred, since the placer's timing repair sizes
# cells before the clock tree exists, when the gates' enables read far too late. The
# repairs after the tree take SLVT where a path needs it.
proc place_without_slvt {args} {
  without_slvt global_placement {*}$args
}

# Repair setup to the margin with the SLVT cells barred, then with them to zero and with
# the given options, so that SLVT goes only where a path needs it to meet the clock
proc repair_setup_margin_then {margin args} {
  without_slvt repair_timing -setup -setup_margin $margin
  repair_timing {*}$args
}

# Open a saved stage with its constraints and wire model
proc open_stage {odb corners sdc} {
  read_libraries $corners
  read_db $odb
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Copy an SDC without the commands that begin with one of the given words, each with
# the lines that continue it
proc filter_sdc {source target commands} {
  set input [open $source]
  set output [open $target w]
  set skipping 0
  foreach line [split [read $input] \n] {
    if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $commands} { set skipping 1 }
    if {!$skipping} { puts $output $line }
    if {$skipping && ![regexp {\\\s*$} $line]} { set skipping 0 }
  }
  close $input
  close $output
  return $target
}

# Save a stage as a database and as DEF
proc save_stage {name} {
  file mkdir $::results
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $::results/$name.odb"
}

# Report placed timing at the slow corner
proc report_placed_timing {name} {
  set reports $::results/reports
  file mkdir $reports
  estimate_parasitics -placement
  report_worst_slack -max -digits 3 > $reports/$name.wns.rpt
  report_tns -max -digits 3 > $reports/$name.tns.rpt
  report_worst_slack -min -digits 3 > $reports/$name.hold.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/$name.endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 3 > $reports/$name.paths.rpt
  report_design_area > $reports/$name.area.rpt
  foreach report {wns tns hold area} {
    puts [string trim [read_text $reports/$name.$report.rpt]]
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Collect the instances whose master matches a pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Tell whether an instance of the flattened netlist lies in one of the named units
proc in_units {name units} {
  foreach unit $units {
    if {[string match "$unit.*" $name] || [string match "$unit/*" $name]} { return 1 }
  }
  return 0
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Report setup and hold at each corner of the session
proc report_stage_timing {name} {
  set reports $::results/reports
  file mkdir $reports
  set summary $reports/$name.timing.rpt
  file delete $summary
  foreach corner $::timing_corners {
    foreach {side label} {max setup min hold} {
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $summary
      report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/$name.$corner.$label.rpt
    }
  }
  set totals $reports/$name.totals.rpt
  file delete $totals
  foreach command {{report_worst_slack -max -digits 3} {report_tns -max -digits 3}
                   {report_worst_slack -min -digits 3} {report_tns -min -digits 3} report_design_area
                   {report_check_types -max_slew -max_capacitance -max_fanout -violators}} {
    tee -file $totals -append -quiet $command
  }
  puts [string trim [read_text $summary]]
  puts [string trim [read_text $totals]]
}

# Report insertion delay and skew of each clock at each corner, with the spread of
# arrivals over the flip-flops alone
proc report_clock_tree {name} {
  set reports $::results/reports
  file mkdir $reports
  set report $reports/$name.clock.rpt
  file delete $report
  set pins [register_clock_pins *]
  foreach corner $::timing_corners {
    puts $corner
    tee -file $report -append [list report_clock_latency -scenes $corner -digits 1]
    tee -file $report -append [list report_clock_skew -scenes $corner -digits 1]
    tee -file $report -append [list report_clock_skew -hold -scenes $corner -digits 1]
  }
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach corner $::timing_corners {
      if {[catch {clock_arrivals $clock $pins $corner} range]} continue
      lassign $range least mean most
      set line [format "clock: %s at %s reaches its flip-flops from %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $clock $corner $least $most $mean [expr {$most - $least}]]
      puts $line
      set channel [open $report a]
      puts $channel $line
      close $channel
    }
  }
}

# Report the arrivals of both clocks at the registers of the transfer between them
proc report_transfer {name} {
  set core_side [register_clock_pins $::transfer_core_units]
  set axi_side [register_clock_pins $::transfer_axi_units]
  set channel [open $::results/reports/$name.transfer.rpt w]
  foreach corner $::timing_corners {
    lassign [clock_arrivals clk $core_side $corner] core_least core_mean core_most
    lassign [clock_arrivals axi_aclk $axi_side $corner] axi_least axi_mean axi_most
    set spread [expr {max($core_most, $axi_most) - min($core_least, $axi_least)}]
    set line [format "transfer: at %s clk %.1f to %.1f ps (mean %.1f), axi_aclk %.1f to %.1f ps (mean %.1f), all within %.1f ps" \
      $corner $core_least $core_most $core_mean $axi_least $axi_most $axi_mean $spread]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Route globally and stop on overflow, which the router only reports
proc route_globally {args} {
  set failed [catch {tee -variable text -quiet [list global_route -verbose {*}$args]} message]
  puts [join [lsearch -all -inline -not [split $text \n] {*GRT-0041*}] \n]
  if {$failed} { error "route: global routing stopped: $message" }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    error "route: no congestion report from the global router"
  }
  if {$overflow > 0} {
    error "route: global routes overflow by $overflow ($horizontal horizontal, $vertical vertical)"
  }
  puts "route: global routes without overflow"
}

# Count the markers that the detailed router finds on the wires as they stand
proc router_markers {report} {
  tee -variable text -quiet [list detailed_route -check_only -output_drc $report -verbose 0]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    error "route: no count of violations from the router's check"
  }
  return [lindex $counts end]
}

# Clock arrival at the given register clock pins at one corner, midway between early
# and late: {least mean most} in time units
proc clock_arrivals {clock pins corner} {
  set values {}
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {![llength $values]} { error "clock: $clock reaches none of [llength $pins] pins at $corner" }
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# Clock pins of the flip-flops whose names match one of the patterns
proc register_clock_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
        break
      }
    }
  }
  return $pins
}

# Clock a macro pin from the register tree: a buffer of its own beside the pin, fed
# from the same net as the leaf buffer nearest to it, so that the pin sees the leaves'
# arrival and the leaf keeps its load. Only leaves that reach the clock port through
# buffers alone count, never those behind a clock gate. Returns the distance in um.
proc hang_on_register_tree {pin buffer_cell name} {
  set block [ord::get_db_block]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  set seen {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || [dict exists $seen [$driver getId]]} continue
    dict set seen [$driver getId] 1
    if {![ungated_buffer $driver]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock: no ungated leaf buffer for [[$pin getInst] getName]" }

  # Give the buffer and its net different names, because a netlist cannot hold a cell and a net of one name.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  microns $best_distance
}

# The instance that drives a net, or nothing
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Tell whether a buffer reaches a clock port through buffers alone
proc ungated_buffer {inst} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set inst [net_driver $net]
    if {$inst eq ""} { return 0 }
  }
  return 0
}

# Give each output port a buffer of its own where its net meets other logic, as
# sign-off asks. The buffer stands at the port and joins the fence of the net's driver.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set bare 0
    set group "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set bare 1 }
      if {[$iterm isOutputSignal]} { set group [$inst getGroup] }
    }
    if {!$bare} continue

    # Move the port onto a net of its own, driven by the new buffer. The port's net keeps
    # the port's name, because a netlist writer turns a port on a net of another name into
    # an assignment, and the old net of the port's name would then have two drivers.
    set buffer [odb::dbInst_create $block $master port_output_buffer_$added]
    set name [$net getName]
    $net rename port_output_net_$added
    set port_net [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $buffer }
    incr added
  }
  puts "ports: $added outputs given a buffer"
}

# Put a buffer between each input port but the clocks and the logic that it meets, as
# sign-off asks. Synthesis leaves inputs on registers and reset gates.
proc buffer_bare_inputs {buffer_cell clocks} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set groups [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getGroup }]]
    insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_net

    # Put the buffer in the fence of its loads, since the placer keeps it out of every
    # fence but its own and would push it far from the port
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
    incr added
  }
  puts "ports: $added inputs given a buffer"
}

# Write the SDC that the layout steps time: the functional one with the scan controls
# left free, so that hold repair reaches the scan paths. Their setup is left out, since
# they switch at the shift clock, whose mode sign-off times at its own period.
proc write_layout_sdc {source target} {
  filter_sdc $source $target set_case_analysis
  set channel [open $target a]
  puts $channel "\n# Scan controls, timed for hold alone"
  puts $channel {set_false_path -setup -from [get_ports {scan_en test_mode}]}
  close $channel
  return $target
}

# Add or take out buffers at the axi_aclk root until the mean arrivals of both clocks
# at the registers of the transfer lie within half a buffer at the slow corner.
# estimate names the parasitics to estimate after each change: -placement or
# -global_routing, or nothing on extracted wires, which then stand for the changed
# nets too. Returns the number of changes.
proc balance_transfer {estimate} {
  set block [ord::get_db_block]
  set core_side [register_clock_pins $::transfer_core_units]
  set axi_side [register_clock_pins $::transfer_axi_units]
  set gap [transfer_gap $core_side $axi_side]
  set step $::root_step
  set changes 0
  while 1 {
    set roots {}
    foreach inst [instances_of $::root_delay_cell] {
      if {[string match axi_aclk_root* [$inst getName]]} { lappend roots [$inst getName] }
    }
    if {$gap > $step / 2} {
      insert_buffer -net [[$block findBTerm axi_aclk] getNet] -buffer_cell $::root_delay_cell \
        -buffer_name axi_aclk_root -net_name axi_aclk_root
    } elseif {$gap < -$step / 2 && [llength $roots]} {
      remove_buffers [lindex $roots end]
    } else {
      break
    }
    if {[incr changes] > 40} { error "clock: the transfer is still $gap ps apart after $changes changes at the root" }
    if {$estimate ne ""} { estimate_parasitics $estimate }
    set before $gap
    set gap [transfer_gap $core_side $axi_side]
    if {abs($before - $gap) > 1} { set step [expr {abs($before - $gap)}] }
  }
  puts [format "clock: %d changes at the axi_aclk root leave %.1f ps between the sides" $changes $gap]
  return $changes
}

# Leave hold between the two clocks out of a repair, while the axi_aclk root may still
# change, and take it in again
proc defer_transfer_hold {} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_aclk]
  set_false_path -hold -from [get_clocks axi_aclk] -to [get_clocks clk]
}

proc restore_transfer_hold {} {
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axi_aclk]
  unset_path_exceptions -hold -from [get_clocks axi_aclk] -to [get_clocks clk]
}

# Hold from axi_aclk to clk with the extraction gap added to the constraints' uncertainty
# between the clocks, and back to the constraints' own. The sign-off's extraction reads
# the long M6 wires of the clk trunk later than the flow's, by up to the gap at the tail.
proc widen_transfer_hold {gap} {
  set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -hold \
    [expr {$::transfer_hold_uncertainty + $gap}]
}

proc narrow_transfer_hold {} {
  set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -hold $::transfer_hold_uncertainty
}

# Take out the hold buffers between the two clocks whose worst early path would still
# keep the margin without them, by their own delay on it, the one with the most to
# spare first. The repair places buffers a whole delay at a time, and paths with
# several of them can end well above the margin. Returns the count.
proc trim_transfer_hold {margin corner} {
  set candidates {}
  foreach inst [instances_of BUF*] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set spare [transfer_spare $name $corner]
    if {$spare ne "" && $spare >= $margin} { lappend candidates [list $spare $name] }
  }

  # Check each again before it goes, since taking out another on its path uses up its spare
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set spare [transfer_spare $name $corner]
    if {$spare eq "" || $spare < $margin} continue
    remove_buffers $name
    incr removed
  }
  puts "route: $removed of [llength $candidates] hold buffers between the clocks taken out, each with $margin ps to spare without it"
  return $removed
}

# Slack of the worst early path through a hold buffer less the buffer's own delay, for
# a buffer whose worst early path runs between the two clocks; else nothing
proc transfer_spare {name corner} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { return "" }
  set start [get_property $worst startpoint]
  set finish [get_property $worst endpoint]
  if {[get_property $start is_port] || [get_property $finish is_port]} { return "" }
  set launch [get_name [get_property $worst startpoint_clock]]
  set capture [get_name [get_property $worst endpoint_clock]]
  if {$launch eq $capture} { return "" }
  set before ""
  foreach point [get_property $worst points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} { set before [get_property $point arrival] }
    if {$pin eq "$name/Y" && $before ne ""} {
      return [expr {[get_property $worst slack] - ([get_property $point arrival] - $before)}]
    }
  }
  return ""
}

proc transfer_gap {core_side axi_side} {
  expr {[lindex [clock_arrivals clk $core_side slow] 1] - [lindex [clock_arrivals axi_aclk $axi_side slow] 1]}
}

# Clear a block abstract's obstructions around each signal pin on the pin layer and on
# the given access layers, by the given reach beyond its ends and margins beside it.
# The writer blocks every shape of a layer in use, the pins and the block's own wires
# onto them too, so the top's router finds no legal way in.
#
# The pieces left inside the strip that the floorplan keeps free (its obstructions on
# the layer) are spaced as plain wires, so that the top's vias fit beside the pins.
# Everywhere else the obstruction keeps its real width, and with it the wide-metal
# spacing, since the block's straps reach the outline there and the deck's tip-to-side
# spacing is wider than the router's end-of-line rule. Every shape of the block on the
# layer within the widest spacing of an opening or inside the strip is written as an
# obstruction of its own, at its real size, and one of another net inside an opening
# is an error.
proc open_pins_in_abstract {lef layer access_layers reach margin access_margin} {
  set lines [split [read_text $lef] \n]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Signal pin shapes on the layer, and the openings around them
  set cuts {}
  set cut_nets {}
  set section ""
  set current ""
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set pin [lindex $words 1] }
      OBS { set section obs }
      END { if {[lindex $words 1] ne "" && $section eq "pin"} { set section "" } }
      LAYER { set current [lindex $words 1] }
      RECT {
        if {$section eq "pin" && $current eq $layer} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          set net [[$block findBTerm $pin] getNet]
          dict lappend cuts $layer [list [expr {$x1 - $margin}] [expr {$y1 - $reach}] \
            [expr {$x2 + $margin}] [expr {$y2 + $reach}]]
          dict lappend cut_nets $layer [$net getName]
          foreach access $access_layers {
            dict lappend cuts $access [list [expr {$x1 - $access_margin}] [expr {$y1 - $reach}] \
              [expr {$x2 + $access_margin}] [expr {$y2 + $reach}]]
            dict lappend cut_nets $access [$net getName]
          }
        }
      }
    }
  }
  if {![dict exists $cuts $layer]} { error "abstract: no pins on $layer in $lef" }

  # The strip of each layer: the bounding box of the floorplan's obstructions on it
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {![dict exists $cuts $name]} continue
    set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[dict exists $strips $name]} { set rect [box_hull [dict get $strips $name] $rect] }
    dict set strips $name $rect
  }
  foreach name [dict keys $cuts] {
    if {![dict exists $strips $name]} { error "abstract: the floorplan keeps no strip free on $name" }
  }

  # The block's shapes on the layers near the strips: straps and vias of the supplies,
  # and the signal wires, each with its net
  set shapes [block_shapes_near $block $strips 0.2]

  # Obstructions on each layer: wide outside the strip, thin inside it less the openings,
  # and the block's own shapes near an opening or in the strip at their real size
  set output {}
  set section ""
  set rects {}
  set done {}
  set kept 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "OBS"} {
      # Keep the keyword, whichever layer the last pin ended on
      set section obs
      set current ""
      lappend output $line
      continue
    }
    if {$section eq "obs" && $keyword eq "END" && [llength $words] == 1} {
      # Write the opened layers before the end of the obstructions
      dict for {name boxes} $rects {
        set strip [dict get $strips $name]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set strip [lreplace $strip 1 1 [expr {min([lindex $strip 1], $bottom)}]]
        set wide {}
        set thin {}
        foreach box $boxes {
          set wide [concat $wide [box_minus $box $strip]]
          set inside [box_and $box $strip]
          if {$inside ne ""} { lappend thin $inside }
        }
        foreach cut [dict get $cuts $name] {
          set remaining {}
          foreach piece $thin { set remaining [concat $remaining [box_minus $piece $cut]] }
          set thin $remaining
        }
        set spacing [widest_spacing [$tech findLayer $name]]
        set own {}
        foreach shape [dict get $shapes $name] {
          lassign $shape net box
          set near [box_and $box [box_grow $strip $spacing]]
          foreach cut [dict get $cuts $name] cut_net [dict get $cut_nets $name] {
            if {[box_and $box $cut] ne "" && $net ne $cut_net} {
              error "abstract: a shape of $net at {$box} on $name lies in the opening of $cut_net"
            }
            if {[box_and $box [box_grow $cut $spacing]] ne ""} { set near 1 }
          }
          if {$near ne "" && [lsearch -exact $own $box] < 0} {
            set inside 0
            foreach cut [dict get $cuts $name] cut_net [dict get $cut_nets $name] {
              if {$net eq $cut_net && [box_and $box $cut] ne ""} { set inside 1 }
            }
            if {!$inside} { lappend own $box }
          }
        }
        lappend output "    LAYER $name ;"
        foreach piece [concat $wide $own] { lappend output [format "      RECT  %s %s %s %s ;" {*}$piece] }
        set width [microns_of_tech [[$tech findLayer $name] getWidth]]
        lappend output "    LAYER $name DESIGNRULEWIDTH $width ;"
        foreach piece $thin { lappend output [format "      RECT  %s %s %s %s ;" {*}$piece] }
        incr kept [llength $own]
        puts [format "abstract: %s %d wide pieces, %d thin pieces in the strip, %d of the block's shapes kept" \
          $name [llength $wide] [llength $thin] [llength $own]]
      }
      set section ""
      lappend output $line
      continue
    }
    if {$keyword eq "LAYER"} { set current [lindex $words 1] }
    if {$section eq "obs" && [dict exists $cuts $current]} {
      if {$keyword eq "RECT"} { dict lappend rects $current [lrange $words 1 4] }
      continue
    }
    lappend output $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "abstract: [llength [dict get $cuts $layer]] pins on $layer opened, $kept shapes of the block kept beside the openings"
}

# Shapes of every net on the layers that have a strip, near a strip, as {net {x1 y1 x2 y2}}
# by layer
proc block_shapes_near {block strips reach} {
  set shapes {}
  foreach name [dict keys $strips] { dict set shapes $name {} }
  set area [box_grow [box_hull {*}[dict values $strips]] $reach]
  foreach net [$block getNets] {
    set boxes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] { set boxes [concat $boxes [shape_boxes $shape]] }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bbox [$wire getBBox]
      if {$bbox ne "NULL" && $bbox ne ""} {
        set rect [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
        if {[box_and $rect $area] ne ""} {
          set iterator [odb::dbWireShapeItr]
          set shape [odb::dbShape]
          $iterator begin $wire
          while {[$iterator next $shape]} { set boxes [concat $boxes [shape_boxes $shape]] }
        }
      }
    }
    foreach box $boxes {
      lassign $box name x1 y1 x2 y2
      if {![dict exists $shapes $name]} continue
      set rect [list $x1 $y1 $x2 $y2]
      if {[box_and $rect $area] eq ""} continue
      dict lappend shapes $name [list [$net getName] $rect]
    }
  }
  return $shapes
}

# Boxes of a wire shape or a via, each as {layer x1 y1 x2 y2} in microns
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} { return {} }
    return [list [list [$layer getName] [microns [$shape xMin]] [microns [$shape yMin]] \
      [microns [$shape xMax]] [microns [$shape yMax]]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL" && [catch {$shape getBlockVia} via]} { set via [$shape getVia] }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [microns [expr {$x + [$box xMin]}]] [microns [expr {$y + [$box yMin]}]] \
      [microns [expr {$x + [$box xMax]}]] [microns [expr {$y + [$box yMax]}]]]
  }
  return $boxes
}

# Widest spacing of a routing layer's spacing table, or its plain spacing
proc widest_spacing {layer} {
  set widest [microns_of_tech [$layer getSpacing]]
  if {[$layer hasV55SpacingRules]} {
    foreach row [$layer getV55SpacingTable] {
      foreach value $row { set widest [expr {max($widest, [microns_of_tech $value])}] }
    }
  }
  return $widest
}

# Overlap of two boxes, or nothing
proc box_and {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x1 >= $x2 || $y1 >= $y2} { return "" }
  list $x1 $y1 $x2 $y2
}

proc box_grow {box by} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]
}

proc box_hull {args} {
  set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
  foreach box $args {
    lassign $box bx1 by1 bx2 by2
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
  }
  list $x1 $y1 $x2 $y2
}

# Parts of box a outside box b, as boxes
proc box_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} { return [list $a] }
  set parts {}
  if {$bx1 > $ax1} { lappend parts [list $ax1 $ay1 $bx1 $ay2] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $ay1 $ax2 $ay2] }
  set left [expr {max($ax1, $bx1)}]
  set right [expr {min($ax2, $bx2)}]
  if {$by1 > $ay1} { lappend parts [list $left $ay1 $right $by1] }
  if {$by2 < $ay2} { lappend parts [list $left $by2 $right $ay2] }
  return $parts
}

proc microns_of_tech {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Put each clock gate at the centre of the registers that it clocks, so that the
# gated branch stays short and the enable's setup is taken near its registers
proc place_clock_gates {} {
  set moved 0
  set distance 0.0
  foreach gate [instances_of ICG*] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$gate getLocation] old_x old_y
    set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  if {$moved} {
    puts [format "clock: %d clock gates put among their registers, moved %.1f um on average" \
      $moved [expr {[microns $distance] / $moved}]]
  }
}
