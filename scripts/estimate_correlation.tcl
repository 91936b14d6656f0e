# Wire estimates against extraction on the routed top

source [file join [file dirname [info script]] .. flow exc_top setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc must_read {path} {
  if {![file readable $path]} { error "correlation: cannot read $path" }
  return $path
}

set routed_db [must_read $::env(ROUTED_DB)]
set layout_sdc [must_read $::env(LAYOUT_SDC)]
set spef [setting SPEF ""]
set endpoint_count [setting ENDPOINT_COUNT 200]
set limit [setting CORRELATION_LIMIT 25]
set detail_count [setting DETAIL_PATHS 5]
set long_net [setting LONG_NET_UM 20]
# Tie cells leave their unused outputs without wires, so a few drivers stay unannotated
set unannotated_limit [setting UNANNOTATED_LIMIT 20]
file mkdir $results
set started [clock seconds]

proc progress {text} {
  puts [format "correlation: \[%4d s\] %s" [expr {[clock seconds] - $::started}] $text]
}

# Wire model of the tree stage: the platform's layers, as open_stage sets them, the
# clock wires on M5 and the signal wires of the top's own model
proc use_tree_stage_estimate {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer M5
  set_wire_rc -signal {*}$::signal_wire_rc
}

# Worst late slack into each endpoint, on the clk group, in the order given, and the
# delay of its path from the startpoint, which leaves out the clock tree
proc endpoint_slacks {endpoints label} {
  set slacks {}
  foreach name $endpoints {
    set object [endpoint_object $name]
    set paths [find_timing_paths -to $object -path_delay max -path_group clk -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} { error "correlation: no clk path to $name with the $label parasitics" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {![string is double -strict $slack] || ![string is double -strict $delay]} {
      error "correlation: slack '$slack' or path delay '$delay' of $name with the $label parasitics is no number"
    }
    lappend slacks [list $slack $delay]
  }
  return $slacks
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  error "correlation: no pin or port $name"
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Open the routed top with the tree stage's wire model
set ::clock_tree_built 1
progress "opening $routed_db with $layout_sdc at the slow corner"
open_stage $routed_db slow $layout_sdc
use_tree_stage_estimate
set block [ord::get_db_block]

# Extract unless the final SPEF is given. Extraction rules change later estimates,
# so the wire model is set again after it.
if {$spef eq ""} {
  progress "extracting with $platform/rcx_patterns.rules"
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics
  set spef $results/exc_top_slow.spef
  write_spef $spef
  use_tree_stage_estimate
}
must_read $spef

# Choose the endpoints on the extracted wires
progress "reading $spef"
read_spef $spef
tee -variable annotation -quiet report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "correlation: no count of unannotated drivers after read_spef"
}
progress "$unannotated drivers without parasitics in the SPEF"
if {$unannotated > $unannotated_limit} {
  error "correlation: $unannotated drivers lack parasitics, so $spef is not of this layout"
}
set worst [find_timing_paths -path_group clk -path_delay max -group_path_count $endpoint_count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst] != $endpoint_count} {
  error "correlation: [llength $worst] clk endpoints found, $endpoint_count asked for"
}
set endpoints [lmap path $worst { get_full_name [get_property $path endpoint] }]
set extracted [endpoint_slacks $endpoints extracted]
progress "$endpoint_count worst clk endpoints extracted, from [format %.1f [lindex $extracted 0 0]] to [format %.1f [lindex $extracted end 0]] ps"

# Time them on the placement estimate
estimate_parasitics -placement -spef_file $results/estimate_placement.spef
set placement [endpoint_slacks $endpoints placement]
progress "placement estimate timed"

# Time them on the global routes
route_globally
estimate_parasitics -global_routing -spef_file $results/estimate_global.spef
set global [endpoint_slacks $endpoints global-route]
progress "global-route estimate timed"

# Read the extraction again and check that the first reading stands
read_spef $spef
set again [endpoint_slacks $endpoints extracted]
foreach name $endpoints first $extracted second $again {
  set first [lindex $first 0]
  set second [lindex $second 0]
  if {abs($first - $second) > 0.01} {
    error "correlation: $name reads $first ps first and $second ps after the estimates"
  }
}
progress "extraction read again, every slack as before"

# Print the table by endpoint. The clock share of a gap is what the path delays from the
# startpoints leave of it.
set table [open $results/correlation.tsv w]
puts $table "rank\tendpoint\tplacement\tglobal\textracted\tplacement_gap\tglobal_gap\tplacement_clock\tglobal_clock"
puts [format "%-4s %8s %8s %8s %7s %7s %7s %7s  %s" rank a b c a-c b-c a-clock b-clock endpoint]
set rank 0
foreach column {placement_gaps global_gaps placement_clock global_clock beyond} { set $column {} }
foreach name $endpoints a $placement b $global c $extracted {
  incr rank
  lassign $a slack_a delay_a
  lassign $b slack_b delay_b
  lassign $c slack_c delay_c
  set gap_a [expr {$slack_a - $slack_c}]
  set gap_b [expr {$slack_b - $slack_c}]
  set clock_a [expr {$gap_a - ($delay_c - $delay_a)}]
  set clock_b [expr {$gap_b - ($delay_c - $delay_b)}]
  lappend placement_gaps $gap_a
  lappend global_gaps $gap_b
  lappend placement_clock $clock_a
  lappend global_clock $clock_b
  if {abs($gap_a) > $limit} { lappend beyond [list $rank $name $gap_a $clock_a] }
  puts [format "%-4d %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f  %s" $rank $slack_a $slack_b $slack_c \
    $gap_a $gap_b $clock_a $clock_b $name]
  puts $table [format "%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $rank $name $slack_a $slack_b $slack_c \
    $gap_a $gap_b $clock_a $clock_b]
}
close $table

# Sum up both estimates
foreach {label gaps clock} [list "a placement" $placement_gaps $placement_clock \
                                 "b global route" $global_gaps $global_clock] {
  set magnitudes [lmap gap $gaps { expr {abs($gap)} }]
  set over [llength [lsearch -all -inline -not [lmap gap $magnitudes { expr {$gap > $limit} }] 0]]
  puts [format "summary: %-15s mean %+7.1f ps, mean |gap| %6.1f ps, max |gap| %6.1f ps, min %+7.1f, max %+7.1f, %3d of %d beyond %s ps" \
    $label [mean $gaps] [mean $magnitudes] [tcl::mathfunc::max {*}$magnitudes] \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $over [llength $gaps] $limit]
  puts [format "summary: %-15s clock share of the gap: mean %+7.1f ps, mean |share| %6.1f ps" $label \
    [mean $clock] [mean [lmap share $clock { expr {abs($share)} }]]]
}
foreach entry $beyond {
  lassign $entry rank name gap clock
  puts [format "beyond: rank %d %s, placement estimate %+.1f ps from extraction, %+.1f ps of it by the clock" \
    $rank $name $gap $clock]
}

# Compare net by net on the paths with the widest placement gap
proc spef_nets {path wanted} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set r_scale 1.0
  set c_scale 1.0
  if {[regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    set r_scale [expr {$value * [dict get {OHM 0.001 KOHM 1.0} [string toupper $unit]]}]
  }
  if {[regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    set c_scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
  }
  set plain {}
  foreach name $wanted { dict set plain [string map {\\ {}} $name] $name }
  set names {}
  set found {}
  set current ""
  set section ""
  foreach line [split $text \n] {
    if {[string index $line 0] eq "*"} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        *D_NET {
          set key [lindex $words 1]
          if {[dict exists $names $key]} { set key [dict get $names $key] }
          set key [string map {\\ {}} $key]
          if {[dict exists $plain $key]} {
            set current [dict get $plain $key]
            dict set found $current [list [expr {[lindex $words 2] * $c_scale}] 0.0]
          } else {
            set current ""
          }
          set section ""
          continue
        }
        *RES { set section res; continue }
        *CAP - *CONN { set section ""; continue }
        *END { set current ""; set section ""; continue }
      }
      if {[regexp {^\*\d+$} [lindex $words 0]] && [llength $words] == 2} {
        dict set names [lindex $words 0] [lindex $words 1]
      }
      continue
    }
    if {$current ne "" && $section eq "res"} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] >= 4} {
        lassign [dict get $found $current] total resistance
        dict set found $current [list $total [expr {$resistance + [lindex $words 3] * $r_scale}]]
      }
    }
  }
  return $found
}

proc add_to {name key value} {
  upvar 1 $name sums
  if {![dict exists $sums $key]} { dict set sums $key 0.0 }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# Routed length of a net by layer, in microns
proc routed_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [microns [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]
    add_to lengths $layer $length
  }
  return $lengths
}

# Pins of the worst path into an endpoint, start and end included
proc path_pins {name} {
  set path [lindex [find_timing_paths -to [endpoint_object $name] -path_delay max -path_group clk \
    -group_path_count 1 -endpoint_path_count 1] 0]
  lmap point [get_property $path points] { get_full_name [get_property $point pin] }
}

# Arrival at each pin of a fixed path, on the parasitics in force
proc path_arrivals {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] { lappend through -through [get_pins $pin] }
  set path [lindex [find_timing_paths -from [endpoint_object [lindex $pins 0]] {*}$through \
    -to [endpoint_object [lindex $pins end]] -path_delay max] 0]
  if {$path eq ""} { error "correlation: the path into [lindex $pins end] is lost" }
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# Nets of a path as {driver load net}
proc path_nets {pins} {
  set stages {}
  foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
    set object [endpoint_object $driver]
    set direction [get_property $object direction]
    if {[llength [get_ports -quiet $driver]] ? $direction ne "input" : $direction ni {output bidirect}} continue
    set net [get_nets -quiet -of_objects [endpoint_object $load]]
    if {![llength $net]} continue
    lappend stages [list $driver $load [get_full_name $net]]
  }
  return $stages
}

# Wire capacitance and wire delay of each stage on the parasitics in force
proc stage_figures {stages arrivals} {
  set figures {}
  foreach stage $stages {
    lassign $stage driver load net
    set delay [expr {[dict get $arrivals $load] - [dict get $arrivals $driver]}]
    lappend figures [list [get_property [get_nets $net] wire_capacitance] $delay]
  }
  return $figures
}

if {$detail_count > 0} {
  set order [lsort -real -decreasing -index 1 [lmap name $endpoints gap $placement_gaps { list $name [expr {abs($gap)}] }]]
  set chosen [lmap entry [lrange $order 0 [expr {$detail_count - 1}]] { lindex $entry 0 }]
  progress "net by net on the [llength $chosen] paths with the widest placement gap"

  # Take the paths and their nets on the extracted wires
  set paths {}
  set wanted {}
  foreach name $chosen {
    set pins [path_pins $name]
    set stages [path_nets $pins]
    dict set paths $name [list $pins $stages]
    foreach stage $stages { lappend wanted [lindex $stage 2] }
  }
  set wanted [lsort -unique $wanted]
  foreach name $chosen {
    lassign [dict get $paths $name] pins stages
    dict set paths $name [list $pins $stages [stage_figures $stages [path_arrivals $pins]]]
  }

  # Time the same paths on each estimate
  estimate_parasitics -placement
  foreach name $chosen {
    lassign [dict get $paths $name] pins stages figures_c
    dict set paths $name [list $pins $stages $figures_c [stage_figures $stages [path_arrivals $pins]]]
  }
  estimate_parasitics -global_routing
  foreach name $chosen {
    lassign [dict get $paths $name] pins stages figures_c figures_a
    dict set paths $name [list $pins $stages $figures_c $figures_a [stage_figures $stages [path_arrivals $pins]]]
  }
  read_spef $spef

  set resistance_a [spef_nets $results/estimate_placement.spef $wanted]
  set resistance_b [spef_nets $results/estimate_global.spef $wanted]
  set resistance_c [spef_nets $spef $wanted]
  foreach name $chosen {
    lassign [dict get $paths $name] pins stages figures_c figures_a figures_b
    puts "detail: path into $name"
    puts [format "detail: %-32s %7s %22s %22s %22s  %s" net routed "R kohm a/b/c" "wire C fF a/b/c" \
      "wire delay ps a/b/c" layers]
    foreach stage $stages c $figures_c a $figures_a b $figures_b {
      set net [lindex $stage 2]
      set layers [routed_layers [$block findNet [string map {\\ {}} $net]]]
      set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
      set mix [join [lmap {layer length} $layers { format "%s %.0f" $layer $length }] ", "]
      set r [lmap found [list $resistance_a $resistance_b $resistance_c] {
        expr {[dict exists $found $net] ? [lindex [dict get $found $net] 1] : "nan"}
      }]
      puts [format "detail: %-32s %7.1f %6.2f %6.2f %6.2f   %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f  %s" \
        [string range $net end-31 end] $total {*}$r [lindex $a 0] [lindex $b 0] [lindex $c 0] \
        [lindex $a 1] [lindex $b 1] [lindex $c 1] $mix]
    }
  }
}

# Measure the layer mix and wire values of the routed nets on the worst paths
progress "layer mix of the nets on the $endpoint_count worst paths"
set nets {}
foreach name $endpoints {
  foreach stage [path_nets [path_pins $name]] { dict set nets [lindex $stage 2] 1 }
}
set nets [dict keys $nets]
set extracted_wires [spef_nets $spef $nets]
set estimated_wires [spef_nets $results/estimate_placement.spef $nets]
set mix {}
set long_mix {}
set sums {}
foreach net $nets {
  set layers [routed_layers [$block findNet [string map {\\ {}} $net]]]
  set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  dict for {layer length} $layers {
    add_to mix $layer $length
    if {$total >= $long_net} { add_to long_mix $layer $length }
  }
  if {$total < $long_net || ![dict exists $extracted_wires $net] || ![dict exists $estimated_wires $net]} continue
  add_to sums nets 1
  add_to sums length $total
  set across 0.0
  dict for {layer length} $layers {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set across [expr {$across + $length}]
    }
  }
  set along [expr {$total - $across}]
  lassign [dict get $extracted_wires $net] capacitance resistance
  add_to sums hh [expr {$across * $across}]
  add_to sums hv [expr {$across * $along}]
  add_to sums vv [expr {$along * $along}]
  add_to sums hr [expr {$across * $resistance}]
  add_to sums vr [expr {$along * $resistance}]
  lassign [dict get $extracted_wires $net] capacitance resistance
  add_to sums extracted_c $capacitance
  add_to sums extracted_r $resistance
  lassign [dict get $estimated_wires $net] capacitance resistance
  add_to sums estimated_c $capacitance
  add_to sums estimated_r $resistance
}
foreach {label lengths} [list "all [llength $nets] nets" $mix "nets of $long_net um and more" $long_mix] {
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$total == 0} { error "correlation: the nets of the worst paths have no routed wire" }
  set shares [lmap layer [lsort [dict keys $lengths]] {
    format "%s %.1f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]
  }]
  puts [format "mix: %s, %.0f um: %s" $label $total [join $shares ", "]]
}
if {![dict exists $sums length]} { error "correlation: no net of $long_net um or more on the worst paths" }
dict with sums {
  puts [format "mix: %d nets of %s um and more, %.0f um routed: extracted %.4f kohm/um %.4f fF/um, placement estimate %.4f kohm/um %.4f fF/um" \
    [expr {int($nets)}] $long_net $length [expr {$extracted_r / $length}] [expr {$extracted_c / $length}] \
    [expr {$estimated_r / $length}] [expr {$estimated_c / $length}]]
  set determinant [expr {$hh * $vv - $hv * $hv}]
  puts [format "mix: extracted resistance fitted by direction: horizontal %.4f kohm/um, vertical %.4f kohm/um" \
    [expr {($hr * $vv - $vr * $hv) / $determinant}] [expr {($vr * $hh - $hr * $hv) / $determinant}]]
}

# Weight the rules resistance of each layer by the routed length of the long nets
set rules [read_text $platform/rcx_patterns.rules]
set tech [ord::get_db_tech]
foreach direction {HORIZONTAL VERTICAL} {
  set weighted 0.0
  set length 0.0
  set parts {}
  dict for {layer share} $long_mix {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {[[$tech findLayer $layer] getDirection] ne $direction} continue
    if {![regexp "Metal $level RESOVER 0\\s+DIST\\s+count\\s+\\d+\\s+width\\s+\\S+\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $rules -> resistance]} {
      error "correlation: no resistance of $layer in the extraction rules"
    }
    set weighted [expr {$weighted + $share * $resistance}]
    set length [expr {$length + $share}]
    lappend parts [format "%s %.4f" $layer $resistance]
  }
  if {$length > 0} {
    puts [format "mix: %s %.0f um, rules resistance %s, weighted %.4f kohm/um" [string tolower $direction] \
      $length [join $parts ", "] [expr {$weighted / $length}]]
  }
}
progress "done"
