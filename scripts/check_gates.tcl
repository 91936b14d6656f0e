# Flow gates against planted faults

source [file join [file dirname [info script]] .. flow exc_slice setup.tcl]

set case $::env(GATE_CASE)
set scratch $::env(GATE_SCRATCH)
file mkdir $scratch
set refused 0
set missed 0

# Run one gate on a planted fault and count whether it stops the flow
proc expect_refusal {fault script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS refused $fault: $message"
    incr ::refused
  } else {
    puts "FAIL let through $fault"
    incr ::missed
  }
}

# Copy the SDC with one edit, as a fault in the constraints
proc planted_sdc {name pattern replacement} {
  set text [read_text $::sdc_func]
  set edited [regsub -line -all $pattern $text $replacement]
  if {$edited eq $text} { error "check_gates: $name changes nothing in $::sdc_func" }
  set path $::scratch/$name.sdc
  set channel [open $path w]
  puts -nonewline $channel $edited
  close $channel
  return $path
}

read_libraries slow
read_db $results/3_place.odb
set block [ord::get_db_block]

switch $case {
  misspelled_port {
    set sdc [planted_sdc misspelled_port {\[get_ports clk\]} {[get_ports clock]}]
    expect_refusal "a clock on a misspelled port" [list read_constraints $sdc]
  }
  missing_input_delay {
    set sdc [planted_sdc missing_input_delay {^set_input_delay .* -max .*$} {}]
    read_constraints $sdc
    expect_refusal "inputs without a late delay" check_constraints
  }
  layout {
    read_constraints $sdc_func
    check_constraints
    check_macros $macro_orientations
    check_supplies

    # Move the history memory by 1 nm, off its pins' tracks
    set history [lindex [instances_of $history_master] 0]
    lassign [$history getLocation] x y
    $history setPlacementStatus PLACED
    $history setLocation $x [expr {$y + 1}]
    expect_refusal "a memory moved by 1 nm" {check_macros $macro_orientations}

    # Push it past the die's west edge
    $history setLocation -1000 $y
    expect_refusal "a memory outside the die" {check_macros $macro_orientations}

    # Turn it back to R0
    $history setLocation $x $y
    $history setOrient R0
    expect_refusal "a memory in R0 where the floorplan has MY" {check_macros $macro_orientations}
    $history setOrient MY
    $history setLocation $x $y

    # Stack the steering memory on it
    set steering [lindex [instances_of $steering_master] 0]
    lassign [$steering getLocation] steering_x steering_y
    $steering setPlacementStatus PLACED
    $steering setLocation $x $y
    expect_refusal "two memories on one another" {check_macros $macro_orientations}
    $steering setLocation $steering_x $steering_y

    # Leave one flip-flop's VDD open
    set flop [lindex [$block getInsts] [lsearch -exact [lmap inst [$block getInsts] { is_scan_flop $inst }] 1]]
    set pin [$flop findITerm VDD]
    $pin disconnect
    expect_refusal "a flip-flop without VDD" check_supplies
    $pin connect [$block findNet VSS]
    expect_refusal "a flip-flop with VDD on VSS" check_supplies
    $pin disconnect
    $pin connect [$block findNet VDD]

    # Add an M7 piece of VSS that touches nothing
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set m7 [[ord::get_db_tech] findLayer M7]
    odb::dbSBox_create $wire $m7 [dbu 50] [dbu 40] [dbu 60] [dbu 40.5] STRIPE
    expect_refusal "a VSS shape apart from the grid" check_supplies
    odb::dbSWire_destroy $wire

    # Everything undone must pass again
    check_macros $macro_orientations
    check_supplies
  }
  default {
    error "check_gates: no case $case"
  }
}

if {$missed || !$refused} {
  puts "check_gates: $case let $missed faults through"
  exit 1
}
puts "check_gates: $case refused $refused faults"
