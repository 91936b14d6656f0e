# Top level placement

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

open_stage $results/2_floorplan.odb slow $sdc_func
set_wire_rc -signal {*}$signal_wire_rc
set_dont_use $dont_use_cells

# Leave out the cures of crosstalk on wires over and into the slices, which no limit
# asks for. At the first global route they put 14,000 buffers into the band.
set_signoff_parts -noise_cures 0 -block_copies 0
set block [ord::get_db_block]

# Place once to find where the flip-flops want to be
place_without_slvt -timing_driven -routability_driven -density $place_density

# Order the spine's core flip-flops east along the south half of the strip and back
# west along the north half, so that the chains end beside slice 0. The flip-flops of
# other clocks go in at the turn, so that each chain changes clock at most twice.
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
}
if {![dict exists $by_clock clk]} { error "scan: no flip-flop runs on clk" }
lassign [out_and_back [dict get $by_clock clk] x 4.32] outward back
set turn {}
dict for {clock flops} $by_clock {
  if {$clock ne "clk"} {
    puts "scan: [llength $flops] flip-flops on clock '$clock' join the chains at the east turn"
    set turn [concat $turn [serpentine $flops x 0 4.32]]
  }
}
set spine [concat $outward $turn $back]

# Put a lock-up latch behind the last flip-flop of one clock, on that flip-flop's own
# clock net, and return the latch's output net. The latch opens in the low phase, so
# the next clock's flip-flop gets half a period of hold margin in shift.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups {}
proc lockup_latch {net flop name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} { $group addInst $latch }
  lappend ::lockups $latch
  return $output
}

# Deal the spine's flip-flops to the chains in turn. Each chain runs from its port
# through slices 0 to 7 first, so that slice 0 takes its scan input straight from the
# port as in the RTL, and then through the spine to the scan output.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  for {set i $chain} {$i < [llength $spine]} {incr i $scan_chains} {
    lappend order [lindex $spine $i]
  }

  # Take the scan output port off slice 7's net, which carries the port's name, so that
  # the port ends up on the spine's last net with a single driver
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $old_net rename scan_slices_out_$chain
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out\[$chain\]"]
  }

  set tail [port_net "scan_in\[$chain\]"]
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set inst [$block findInst u_slice_$slice]
    set input [$inst findITerm "scan_in\[$chain\]"]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      $input disconnect
      remove_idle_tie $tie
    }
    $input connect $tail
    set tail [output_net [$inst findITerm "scan_out\[$chain\]"]]
  }

  # Join runs of flip-flops on one clock, with a latch at each change of clock. The
  # slices shift on clk, so the spine's part must start on clk.
  if {[clock_root [[lindex $order 0] findITerm CLK]] ne "clk"} {
    error "scan: chain $chain would leave the slices on another clock than clk"
  }
  set latches 0
  set run {}
  set run_clock clk
  foreach flop $order {
    set clock [clock_root [$flop findITerm CLK]]
    if {$run ne {} && $clock ne $run_clock} {
      set tail [join_chain $tail $run]
      set last [lindex $run end]
      set tail [lockup_latch $tail $last scan_lockup_${chain}_$latches]
      incr latches
      puts "scan: chain $chain changes from $run_clock to $clock after [$last getName]"
      set run {}
    }
    lappend run $flop
    set run_clock $clock
  }
  set tail [join_chain $tail $run]
  drive_sink $tail [free_scan_output "scan_out\[$chain\]"]
  puts [format "scan: chain %d runs through slices 0 to %d and then %d spine flip-flops over %.0f um" \
    $chain [expr {$slice_count - 1}] [llength $order] [chain_length $order]]
}
puts "scan: [llength $lockups] lock-up latches"

# Place again around the chains
place_without_slvt -timing_driven -routability_driven -incremental -density $place_density
place_clock_gates

# Add the spare groups where the settings ask for them
if {[info exists spare_regions]} {
  insert_spare_groups [spare_fill_points [spare_grid_points $spare_regions 1.0] $spare_reach] clk
}

# Buffer every port that meets logic, and have the repairs keep the buffers
set_opt_config -keep_port_buffers 1
buffer_bare_inputs $port_buffer {clk axi_aclk}
buffer_bare_outputs $port_buffer

# Repair limits and legalize
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
improve_placement
if {[info exists placed_setup_margin]} {
  # Repair setup on the placement's wires as well, SLVT barred, where the settings ask for it. Its
  # buffers join no fence, since those on the long wires belong to neither end.
  estimate_parasitics -placement
  without_slvt repair_timing -setup -setup_margin $placed_setup_margin
  detailed_placement
}
check_placement
if {[info exists spare_regions]} { fix_spares }
global_connect

# Check the constraints, macros and supplies
check_constraints
check_macros $macro_orientations
check_supplies

report_placed_timing 3_place
save_stage 3_place

# Write the placed netlist for the equivalence check, without taps
write_verilog -remove_cells $physical_cells $results/3_place.v
