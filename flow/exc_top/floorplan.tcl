# Top level floorplan

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

read_libraries slow
read_verilog $netlist
link_design $design
read_constraints $sdc_func
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Sizes of the slice and the cap bank
set slice_master_db [$db findMaster $slice_master]
set slice_width [microns [$slice_master_db getWidth]]
set slice_height [microns [$slice_master_db getHeight]]
set bank_master_db [$db findMaster $bank_master]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

# Sum the spine's cell area by region, as it will be after the scan swap
set area [dict create head 0.0 band 0.0 tail 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set region head
  if {[in_units [$inst getName] $band_units]} { set region band }
  if {[in_units [$inst getName] $tail_units]} { set region tail }
  dict set area $region [expr {[dict get $area $region] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {region value} $area {
  puts [format "floorplan: %s cells %.1f um2" $region $value]
}

# West of the trunk the band carries the broadcast and register bus twice, out to the
# trunk and back to columns 0 and 1 (280 nets), with the argmax and register returns
# and the head's commands: about 400 nets. M4 and M6 give 36 tracks an um, half of
# which are kept for the slices' pin escapes and the grid, so the band needs 22 um.
# Routed with its repair and hold buffers, about 1,000 nets cross the band beside
# column 0, where 80 rows gave the global router 1,082 tracks and it overflowed. At
# 104 rows the band holds 1,400 tracks, so the crossing fills 71% of them. The band takes
# 106 rows, since the M6 pins of release 1.1 hold the M6 straps on 2.7 um steps from 1.0 um:
# at 104 rows one strap crossed the north slices' edge and left 80 V6 spacing faults, and at
# 106 that edge lies 0.62 um above the strap's centre.
set row_height 0.27
set band_height [expr {106 * $row_height}]

# Keep one row clear above and below the slices, whose rails and strap vias reach
# 23 nm past their outline
set edge_margin $row_height
set core_height [expr {2 * $slice_height + $band_height + 2 * $edge_margin}]

# Space slices on 1.728 um, a common step of sites, M5 and M7 tracks, with a channel
# of at least 2 um that holds no rows
set step 1.728
set slice_halo 2.16
set slice_pitch [expr {ceil(($slice_width + 2.0) / $step) * $step}]
set channel [expr {$slice_pitch - $slice_width}]

# Size the head for its cells and both cap banks, and the tail for its cells. The
# head stops short of the slices by the halo and a mouth, a strip where the nets
# between the head and the band turn into the band beside the corners of slices 0 and
# 1. No horizontal layer crosses the slices, and with the halo alone the detailed
# router left hundreds of shorts at those corners.
set mouth_width 4.32
set head_gap [expr {$slice_halo + $mouth_width}]
set bank_area [expr {2 * ($bank_width + $slice_halo) * ($bank_height + 2 * $row_height)}]
set head_width [expr {([dict get $area head] / $head_density + $bank_area) / $core_height + $head_gap}]
set head_width [expr {ceil($head_width / $step) * $step}]

# Keep the head, and with it every slice and the outline, where the integration has them
if {$head_width > $held_head_width + 1e-6} {
  error "floorplan: the head needs $head_width um, wider than the held $held_head_width um"
}
set head_width $held_head_width
set tail_width [expr {max(10.8, [dict get $area tail] / $tail_density / $core_height) + $slice_halo}]
set core_width [expr {$head_width + 3 * $slice_pitch + $slice_width + $tail_width}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
puts [format "floorplan: head %.3f um, slice pitch %.3f um (channel %.3f um), band %.2f um, die %.3f x %.3f um" \
  $head_width $slice_pitch $channel $band_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t

# Count the bumps whose whole pad lies on the die, since a lower top loses a bump row
foreach {net origin} $bump_origin {
  lassign $origin first_x first_y
  set bumps 0
  for {set y $first_y} {$y + $bump_pad / 2 <= $core_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x + $bump_pad / 2 <= $core_width} {set x [expr {$x + $bump_pitch}]} { incr bumps }
  }
  puts "floorplan: $bumps $net bumps on the die, [dict get $bump_counts $net] planned"
  if {$bumps < [dict get $bump_counts $net]} {
    error "floorplan: $bumps $net bumps fit the die, fewer than the [dict get $bump_counts $net] planned"
  }
}
source $platform/openRoad/make_tracks.tcl

# Place slice 2c north of the band in R0 and slice 2c+1 south of it in MX, so that
# every slice faces the band with the same pin order
set south_y $edge_margin
set north_y [expr {$edge_margin + $slice_height + $band_height}]
for {set column 0} {$column < $slice_count / 2} {incr column} {
  set x [expr {$head_width + $column * $slice_pitch}]
  place_macro -macro_name u_slice_[expr {2 * $column}] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_slice_[expr {2 * $column + 1}] -location [list $x $south_y] -orientation MX -exact
}

# Put the cap banks in the head beside column 0, level with the slices, their pins
# facing west to the ingest and cap control. Their M4 pins lie 12 nm off a 48 nm step
# from the macro's edge, as the M4 tracks do from the die's, so the banks stand on
# that step.
set banks [lsort [lmap inst [instances_of $bank_master] { $inst getName }]]
if {[llength $banks] != 2} { error "floorplan: [llength $banks] cap banks, expected 2" }
set bank_x [expr {$head_width - $head_gap - $bank_width}]
set m4_step 0.048
set bank_rows {}
foreach slice_y [list $north_y $south_y] {
  lappend bank_rows [expr {floor(($slice_y + ($slice_height - $bank_height) / 2) / $m4_step) * $m4_step}]
}
foreach name $banks bank_y $bank_rows {
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Hold the head's and the tail's units at their edges, the trunk stages in the middle
# of the band and each column's stages under their column, which the placer does not
# find alone: it spreads the ingest along the band and draws the trunk toward column 0
# and the column stages toward the trunk. The placer counts fenced area as taken, so
# the column fences span half a slice each and leave the rest of the band to the
# argmax tree and the buffers.
set band_bottom [expr {$south_y + $slice_height + $row_height}]
set band_top [expr {$north_y - $row_height}]
set tail_left [expr {$head_width + 3 * $slice_pitch + $slice_width + $slice_halo}]

create_fence head [list 0 0 [expr {$head_width - $head_gap}] $core_height]
create_fence tail [list $tail_left 0 $core_width $core_height]
set middle [expr {($head_width + $tail_left - $slice_halo) / 2}]
set trunk_width 21.6
set trunk_left [expr {$middle - $trunk_width / 2}]
set trunk_right [expr {$middle + $trunk_width / 2}]
create_fence trunk [list $trunk_left $band_bottom $trunk_right $band_top]
for {set column 0} {$column < $slice_count / 2} {incr column} {
  set left [expr {$head_width + $column * $slice_pitch + $slice_width / 4}]
  set right [expr {$left + $slice_width / 2}]
  if {$left < $trunk_left && $right > $trunk_left} { set right $trunk_left }
  if {$left < $trunk_right && $right > $trunk_right} { set left $trunk_right }
  create_fence column_$column [list $left $band_bottom $right $band_top]
}

# Keep cells out of the mouth and the band's first um beyond it, where the first
# global routes overflowed
set mouth_reach 8.1
create_blockage -region [list [expr {$head_width - $head_gap}] [expr {$band_bottom - $mouth_reach}] \
  [expr {$head_width + $mouth_width}] [expr {$band_top + $mouth_reach}]] -soft

# Cut rows at the macros, with a channel in front of the banks' pins and one row
# clear above and below each macro. Taps 25 um apart keep every cell within the
# kit's 30 um of one.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $row_height

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5/M6 straps for the spine's cells, and M7 straps over everything to
# reach the slices' M6. Every slice strap meets an M7 pair each 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.8
set m6_offset [expr {[info exists m6_strap_offset] ? $m6_strap_offset : 1.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Spread the bump current on M8 pairs every 10.8 um, so that no cell is more than 5.4 um
# from a strap of either rail
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Draw three M9 straps under each bump column of a rail, across the pad. The deck allows
# M9 no wider than 2 um, and the grid builder drops a strap within 5.6 um of another of
# its net, so the group stands in for one wide strap.
set m9_width 1.8
set m9_step 5.6
foreach {net origin} $bump_origin {
  set column_x [lindex $origin 0]
  foreach strap {-1 0 1} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
      -offset [expr {$column_x + $strap * $m9_step}] -nets $net
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the rule deck asks, wider than the grid's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps, and the banks' M4 pins to M5
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# Put weights, caps, clock, reset and test on the west edge and the AXI4-Lite port on the east
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
set west [ports_matching $west_ports]
set east [ports_matching $east_ports]
set signal_ports [llength [ports_matching *]]
if {[llength $west] + [llength $east] != $signal_ports} {
  error "floorplan: [expr {$signal_ports - [llength $west] - [llength $east]}] ports have no edge"
}

# Put every signal pin where release 1.1 has it, so that the integration's pin plan holds,
# the east pins moved onto the narrower outline's edge. The placer of pins would follow the
# new netlist's cells and move them.
source [expr {[info exists pin_table] ? $pin_table : [file join [file dirname [info script]] pins.tcl]}]
set tech [ord::get_db_tech]
set held 0
foreach pin $held_pins {
  lassign $pin name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: the held pin $name is no port of the design" }
  set side [expr {$x1 == 0 ? "west" : ($x2 == [dbu $core_width] ? "east" : "")}]
  if {($side eq "west" && $name ni $west) || ($side eq "east" && $name ni $east) || $side eq ""} {
    error "floorplan: the held pin $name is not on its planned edge"
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr held
}
if {$held != $signal_ports} { error "floorplan: $held pins held of $signal_ports signal ports" }
puts "floorplan: $held pins held from the pin table"

# Swap in scan flip-flops and tie their supplies, then fill the fences
swap_scan_flops scan_en
global_connect
fill_fences $fence_units
check_macros $macro_orientations
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

check_supplies -floorplanning
report_design_area
save_stage 2_floorplan
