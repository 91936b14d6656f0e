# Timing by register group

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] .. flow exc_top setup.tcl]}]

# Groups: name, launch patterns, capture patterns. A pattern names instances, port:PATTERN names ports, and
# a lone * leaves that side open.
set path_groups $::env(PATH_GROUPS)
set other_count 10
set all_paths 1000000

proc must_read {path} {
  if {![file readable $path]} { error "period timing: cannot read $path" }
  return $path
}

# Instances and ports of a pattern list, or nothing for an open side
proc objects {patterns} {
  if {$patterns eq "*"} { return {} }
  set found {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set matched [get_ports -quiet [string range $pattern 5 end]]
    } else {
      set matched [get_cells -quiet $pattern]
    }
    if {![llength $matched]} { error "period timing: $pattern matches nothing" }
    lappend found {*}$matched
  }
  return $found
}

proc matches {name patterns} {
  if {$patterns eq "*"} { return 1 }
  foreach pattern $patterns {
    if {[string match port:* $pattern]} { set pattern [string range $pattern 5 end] }
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Worst path of each endpoint, as {endpoint {slack_ns startpoint}}
proc endpoint_paths {args} {
  set found {}
  foreach path [find_timing_paths {*}$args -group_path_count $::all_paths -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [expr {[$path slack] * 1e9}]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
    dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
  return $found
}

proc group_line {name found} {
  set slacks [lmap {endpoint value} $found { lindex $value 0 }]
  set failing 0
  foreach slack $slacks { if {$slack < 0} { incr failing } }
  set worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  puts "group: $name endpoints [llength $slacks] failing $failing worst_ns $worst"
}

proc pin_instance {name} {
  regsub {/[^/]+$} $name {} name
  return $name
}

# Open the layout at both corners, from its database or its DEF
set ::clock_tree_built 1
read_libraries {slow fast}
set layout [must_read $::env(DB)]
if {[string match *.def $layout]} { read_def $layout } else { read_db $layout }

# Read the extraction before the constraints, whose port delays follow the registers' clock arrival
read_spef -corner slow [must_read $::env(SPEF)]
read_spef -corner fast [must_read $::env(HOLD_SPEF)]
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "period timing: no count of unannotated drivers after read_spef"
}

# Spare cells and unused outputs have no wires, and tie cells leave a few loads without them
set unannotated 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
if {$unannotated > 20} { error "period timing: $unannotated drivers lack parasitics, so $::env(SPEF) or $::env(HOLD_SPEF) is not of $layout" }
puts "period timing: $layout with $::env(SPEF), $unannotated driving pins unannotated"
read_constraints [must_read $::env(SDC)]
foreach clock [all_clocks] {
  puts [format "period timing: %s period %.3f ns" [get_name $clock] [expr {[$clock period] * 1e9}]]
}

# Time each group at the slow corner
set reports $::env(RESULTS)
file mkdir $reports
set empty {}
foreach {name launch capture} $path_groups {
  set options [list -path_delay max -scenes slow]
  set from [objects $launch]
  set to [objects $capture]
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  set found [endpoint_paths {*}$options]
  group_line $name $found
  if {![dict size $found]} { lappend empty $name }
}

# Endpoints whose worst path lies in no group
set found [endpoint_paths -path_delay max -scenes slow]
group_line setup_slow $found
set others {}
dict for {endpoint value} $found {
  lassign $value slack startpoint
  set grouped 0
  foreach {name launch capture} $path_groups {
    if {[matches [pin_instance $startpoint] $launch] && [matches [pin_instance $endpoint] $capture]} {
      set grouped 1
      break
    }
  }
  if {!$grouped} { dict set others $endpoint $value }
}
group_line other $others
set ranked [lsort -real -index 1 [lmap {endpoint value} $others { list $endpoint [lindex $value 0] [lindex $value 1] }]]
foreach entry [lrange $ranked 0 [expr {$other_count - 1}]] {
  puts [format "other: %s from %s worst_ns %.4f" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}

# Keep every endpoint's worst setup path for the record
set channel [open $reports/setup_endpoints.txt w]
foreach entry [lsort -real -index 1 [lmap {endpoint value} $found { list $endpoint {*}$value }]] {
  puts $channel [format "%s %.4f %s" {*}$entry]
}
close $channel

# Hold at the fast corner
group_line hold_fast [endpoint_paths -path_delay min -scenes fast]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $reports/hold_fast.rpt

if {[llength $empty]} {
  puts "FAIL period timing: no timed path in [join $empty {, }]"
  exit 1
}
puts "period timing: done"
