# Block synthesis

set opt [dict merge {lists {} files {} blackbox {} resets {} dont_use {} threads 4 slvt_price 0.5 slvt_max 35 planned 0
    period {} gate_cell {} gate_min_bits 8 gate_max_bits 32 gate_except {} setup_margin {}} $argv]
foreach key {top sdc out libs macros} {
    if {![dict exists $opt $key]} { error "synth.tcl: no $key given" }
}
set top [dict get $opt top]
set out [dict get $opt out]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $opt threads]

# Read standard cells first, for their units, then macros
foreach lib [concat [dict get $opt libs] [dict get $opt macros]] {
    read_liberty $lib
}
set_dont_use [dict get $opt dont_use]

# Read sources from the file lists
set sources {}
set includes {}
foreach list [dict get $opt lists] {
    if {![file exists $list]} { error "synth.tcl: file list $list is missing" }
    set channel [open $list]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {(//|#).*$} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
            lappend includes {*}[split [string trimright $dirs +] +]
        } elseif {[regexp {^-I(.*)$} $line -> dir]} {
            lappend includes $dir
        } elseif {[string index $line 0] in {- +}} {
            error "synth.tcl: option '$line' in $list is not understood"
        } else {
            lappend sources $line
        }
    }
    close $channel
}
lappend sources {*}[dict get $opt files]
set read_options [list -top $top]
foreach dir $includes { lappend read_options -include $dir }
foreach box [dict get $opt blackbox] { lappend read_options -blackbox $box }
read_rtl {*}$read_options $sources
if {[llength [dict get $opt resets]]} {
    set_reset_inputs [dict get $opt resets]
}

# Keep every register under its own name
# The rtl check of sign-off pairs flip-flops with the RTL by name, so registers that are constant or equal
# from reset on must stay, and each must store its own value rather than the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave room for layout
# A late derate 5% above the SDC's costs about 1% of area and leaves margin for placement and the tree.
# SLVT cells count as larger by the given share, so they go only where a path needs them.
set_layout_estimate -figures [list derate 0.05 leak_price [dict get $opt slvt_price]]

# A constraints file may time setup with more uncertainty here than in the layout, for the wires and the
# clock trees' variation that the estimate doesn't see
if {[dict get $opt setup_margin] ne ""} { set ::synth_setup_margin [dict get $opt setup_margin] }
read_sdc -read_dir /opt/signoff [dict get $opt sdc]

# Hold the clock gates of the RTL, an always-enabled one too
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "synth: [llength $clock_gates] clock gates held"

# Gate the clock of registers that load through a shared enable
# The gates' test enables are tied here; the layout joins them to scan_en with the scan flip-flops.
if {[dict get $opt gate_cell] ne ""} {
    set gating [list -cells [dict get $opt gate_cell] -min_bits [dict get $opt gate_min_bits] \
        -max_bits [dict get $opt gate_max_bits]]
    if {[llength [dict get $opt gate_except]]} { lappend gating -except [dict get $opt gate_except] }
    set_clock_gating {*}$gating
}

set build_options [list -stages $out/stages]
if {[dict get $opt period] ne ""} { lappend build_options -period [dict get $opt period] }
synthesize {*}$build_options
write_netlist $out/synth.v

# Write reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 macro 0]
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts macro
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]

# Take the estimate's latest paths
set estimate [open $out/estimate.txt]
set paths {}
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from (\S+) to (\S+): .* arrives at ([-0-9.]+), .* slack ([-0-9.]+)} $line -> from to arrival slack]} {
        lappend paths [list $slack $arrival $from $to]
    }
}
close $estimate
set paths [lsort -real -index 0 $paths]

set summary [open $out/summary.txt w]
puts $summary [format "design          %s" $top]
puts $summary [format "cells           %d" $cells]
if {[dict get $opt planned]} {
    puts $summary [format "planned         %d (%.0f%% of it)" [dict get $opt planned] \
        [expr {100.0 * $cells / [dict get $opt planned]}]]
}
puts $summary [format "macros, boxes   %d" [dict get $counts macro]]
puts $summary [format "area            %.1f um2" $area]
puts $summary [format "RVT, LVT, SLVT  %d, %d, %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts $summary [format "SLVT share      %.1f%% (at most %s%%)" $slvt [dict get $opt slvt_max]]
puts $summary [format "clock gates     %d" [llength [get_cells -filter {ref_name =~ ICG*} *]]]
if {[llength $paths]} {
    puts $summary [format "worst slack     %.1f ps, by the layout estimate" [lindex $paths 0 0]]
}
puts $summary [format "worst slack     %.1f ps, by ideal clocks and fan-out wires" [worst_slack -max]]
puts $summary "latest paths (slack, arrival, from, to)"
foreach path $paths {
    puts $summary [format "  %8.1f %8.1f  %s -> %s" {*}$path]
}
close $summary
set channel [open $out/summary.txt]
puts -nonewline [read $channel]
close $channel

# Hold the SLVT share to its limit
if {$slvt > [dict get $opt slvt_max]} {
    puts "synth: SLVT share of [format %.1f $slvt]% is over the limit of [dict get $opt slvt_max]%"
    exit 1
}
