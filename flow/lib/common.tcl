# Shared flow procedures

# Read the technology, the cells of every threshold voltage and the macros
proc read_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  set tag [dict get {slow SS fast FF typ TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  foreach lib [dict get $::macro_libs $corner] {
    read_liberty $lib
  }
}

# Open a saved stage with its constraints and wire model
proc open_stage {odb corner sdc} {
  read_libraries $corner
  read_db $odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
