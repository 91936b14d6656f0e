# Clock tree report of one level at one corner

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "clock: MISS $text"
}

proc must_exist {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc figure {text} {
  puts "clock: $text"
  puts $::summary $text
}

# Latency of each register clock pin, midway between its early and late arrival
proc latencies {clock pins} {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set found {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    dict set found [get_full_name $pin] [expr {($early + $late) / 2 - $edge}]
  }
  return $found
}

proc spread {found} {
  set values [dict values $found]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  list $least [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}]
}

# Clock pins of the rising-edge flip-flops of a clock, without macros and clock gates
proc flop_clock_pins {clock {patterns {}}} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} { set gate 1 }
    }
    if {$gate} continue
    if {[llength $patterns]} {
      set name [get_full_name $cell]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set matched 1 }
      }
      if {!$matched} continue
    }
    lappend pins $pin
  }
  return $pins
}

# Register clock pins below a clock pin, through the buffers of the tree
proc clock_sinks {driver} {
  set sinks {}
  set net [get_nets -quiet -of_objects $driver]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[string match {BUF*} [get_property $cell ref_name]]} {
      set sinks [concat $sinks [clock_sinks [get_pins [get_full_name $cell]/Y]]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set summary [open $reports/summary.txt w]

set status [catch {
  puts "clock: $level at $corner"

  # Libraries of the corner, the memories' typical views and, at the top, the slice's view
  set tag [dict get {slow SS fast FF typ TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [must_exist $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]]
    }
  }
  foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_liberty [must_exist $platform/lib/NLDM/$memory.lib]
  }
  if {$level eq "exc_top"} {
    read_liberty [must_exist $::env(SLICE_VIEWS)/exc_slice_$corner.lib]
  }

  # Routed database, its parasitics and the functional constraints with the trees built
  read_db [must_exist $::env(DB)]
  read_spef [must_exist $::env(SPEF)]
  set ::clock_tree_built 1
  read_sdc [must_exist $::env(SDC)]
  set_propagated_clock [all_clocks]

  # Insertion delay and skew of each clock
  figure [format "%-9s %-6s %6s %9s %9s %9s %9s" clock corner flops "min ps" "mean ps" "max ps" "skew ps"]
  foreach clock [split $::env(CLOCKS)] {
    set found [latencies $clock [flop_clock_pins $clock]]
    if {![dict size $found]} { error "$clock reaches no flip-flop" }
    lassign [spread $found] least mean most skew
    figure [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [dict size $found] $least $mean $most $skew]
  }

  # Arrival at the slices' clock pins, to which each slice adds its own tree
  if {$level eq "exc_top"} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == exc_slice" *] -filter "name == clk"]
    set found [latencies clk $pins]
    if {[dict size $found]} {
      lassign [spread $found] least mean most skew
      figure [format "slice clock pins at %s: %d pins from %.1f to %.1f ps, mean %.1f" $corner [dict size $found] $least $most $mean]
    }
  }

  # Registers on both sides of the transfer between clk and axi_aclk must lie within the bound
  if {[info exists ::env(TRANSFER_LIMIT)]} {
    set core_side [latencies clk [flop_clock_pins clk {u_reg_master.* u_reg_master/*}]]
    # A spare flip-flop that a metal-only change put to use, as revision B's CAPS_LATE, joins the transfer
    # (design review B2): one whose D is no longer on its group's tie
    set used_spares {}
    foreach cell [get_cells -quiet spare_*_flop_*] {
      set name [get_full_name $cell]
      set data [get_nets -quiet -of_objects [get_pins -quiet $name/D]]
      if {$data ne "" && ![string match spare_*_low [get_full_name $data]]} {
        lappend used_spares [get_pins $name/CLK]
      }
    }
    if {[llength $used_spares]} {
      set core_side [dict merge $core_side [latencies clk $used_spares]]
      figure "transfer at $corner: [llength $used_spares] spare flip-flops in use join the clk side"
    }
    set axi_side [latencies axi_aclk [flop_clock_pins axi_aclk {u_axi_slave.* u_axi_slave/*}]]
    if {![dict size $core_side] || ![dict size $axi_side]} {
      error "the transfer has [dict size $core_side] u_reg_master flip-flops on clk and [dict size $axi_side] u_axi_slave flip-flops on axi_aclk"
    }
    lassign [spread $core_side] core_least core_mean core_most
    lassign [spread $axi_side] axi_least axi_mean axi_most
    lassign [spread [dict merge $core_side $axi_side]] least mean most skew
    figure [format "transfer at %s: clk %d flops %.1f to %.1f ps, axi_aclk %d flops %.1f to %.1f ps, skew %.1f ps (at most %s)" \
      $corner [dict size $core_side] $core_least $core_most [dict size $axi_side] $axi_least $axi_most $skew $::env(TRANSFER_LIMIT)]
    if {$skew > $::env(TRANSFER_LIMIT)} {
      miss [format "the transfer's registers spread over %.1f ps at %s" $skew $corner]
    }
  }

  # Clock gates: how far each leads its registers, and the enable's setup at the gate
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set leads {}
    set gated 0
    foreach gate $gates {
      set gate_pin [get_pins [get_full_name $gate]/CLK]
      set gate_arrival [dict values [latencies clk [list $gate_pin]]]
      set found [latencies clk [clock_sinks [get_pins [get_full_name $gate]/GCLK]]]
      if {![dict size $found] || ![llength $gate_arrival]} continue
      incr gated [dict size $found]
      lappend leads [expr {[lindex [spread $found] 1] - [lindex $gate_arrival 0]}]
    }
    set enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
    set slacks [lmap path [find_timing_paths -to $enables -path_delay max -group_path_count 1000] {
      get_property $path slack
    }]
    if {![llength $slacks]} { error "no timed path reaches the enable of a clock gate" }
    set slack [tcl::mathfunc::min {*}$slacks]
    figure [format "clock gates at %s: %d gates over %d flip-flops, leading their registers by %.1f to %.1f ps (mean %.1f), enable setup slack %.1f ps" \
      $corner [llength $gates] $gated [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
      [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] $slack]
    if {$slack < 0} {
      miss [format "a clock gate's enable misses setup by %.1f ps at %s" [expr {-$slack}] $corner]
    }
  }

  # The timer's own view, with uncertainty and common path removed
  report_clock_latency -digits 1 > $reports/latency.rpt
  report_clock_skew -digits 1 > $reports/skew.rpt
  report_clock_skew -hold -digits 1 >> $reports/skew.rpt
} message]

if {$status} {
  miss "the run stopped: $message"
}
close $summary

if {[llength $failures]} {
  puts "FAIL clock report $level $corner: [join $failures {; }]"
  exit 1
}
puts "PASS clock report $level $corner"
