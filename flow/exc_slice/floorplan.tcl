# Direction slice floorplan

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

read_libraries slow
read_verilog $netlist
link_design $design
read_constraints $sdc_func
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Size the core from the cell area after the scan swap
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [area_after_scan_swap]
set row_height 0.27
set core_height [expr {$rows * $row_height}]

# Round the width up to 0.432 um, which is 8 sites and 9 M5 tracks
set grid 0.432
set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set core_width [expr {ceil($core_width / $grid - 1e-9) * $grid}]
puts [format "floorplan: cells %.1f um2 and macros %.1f um2 at %.0f%% over %.3f um height give %.3f um width" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_height $core_width]

# Keep the outline that the top and the integration already place
if {$core_width > $outline_width + 1e-6} {
  error "floorplan: the cells need $core_width um, wider than the outline of $outline_width um"
}
set core_width $outline_width

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the history memory as a column at the west edge, as near the centre in height as
# the 48 nm M4 track step allows, so that its M4 pins stay on tracks. The derivative's two
# halves stand side by side at the north-west corner, away from the pins, a row below the
# edge and a channel apart, each on the same step.
set histories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $history_master]]
set steering [lindex [instances_of $steering_master] 0]
set history_width [microns [[[lindex $histories 0] getMaster] getWidth]]
set history_height [microns [[[lindex $histories 0] getMaster] getHeight]]
set m4_step 0.048
set pin_channel 2.16
set history_place [expr {[info exists history_place] ? $history_place : "centre"}]
if {$history_place eq "north"} {
  set history_margin [expr {floor(($core_height - $history_height - $row_height) / $m4_step + 1e-9) * $m4_step}]
  if {$history_margin < 2 * $row_height + $pin_access_depth} {
    error "floorplan: [format %.3f $history_margin] um below the history memories leaves no room for the pins"
  }
} else {
  set history_margin [expr {round(($core_height - $history_height) / 2 / $m4_step) * $m4_step}]
  if {$history_margin < 2 * $row_height} {
    error "floorplan: [format %.3f $history_margin] um below the history memory leaves no row beside its halo"
  }
}
puts [format "floorplan: %d history memories at y %.3f um, %.3f um below and %.3f um above them" \
  [llength $histories] $history_margin $history_margin [expr {$core_height - $history_height - $history_margin}]]

# Mirror the history memories so that their pins, all on one edge, face the logic to the east
set history_x 0.0
foreach history $histories {
  place_macro -macro_name [$history getName] -location [list $history_x $history_margin] \
    -orientation [dict get $macro_orientations $history_master] -exact
  $history setPlacementStatus FIRM
  set history_right [expr {$history_x + $history_width}]
  set history_x [expr {ceil(($history_right + $pin_channel) / 0.054 - 1e-9) * 0.054}]
}

# Put the steering memory in the south-east corner, its pins toward the MAC lanes to the west
set steering_width [microns [[$steering getMaster] getWidth]]
place_macro -macro_name [$steering getName] -location [list [expr {$core_width - $steering_width}] 0] \
  -orientation [dict get $macro_orientations $steering_master] -exact
$steering setPlacementStatus FIRM

# Cut rows at the memories, keeping a channel in front of their pins and one row
# clear above and below, so that no rail runs along a memory's edge. Taps 25 um apart
# keep every cell within the kit's 30 um of one, and no row beside a memory is short,
# since both memories stand at the die's edges.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $pin_channel -halo_width_y $row_height

# Keep the strip beside the history memory at low density for the planned ECO, 907 um2 as
# beside release 1.0's memory. It starts behind the row-end taps, since a fixed cell under a
# partial blockage fails the placement check.
set row_start [expr {ceil(($history_right + $pin_channel) / 0.054 - 1e-9) * 0.054}]
set eco_left [expr {$row_start + [microns [[$db findMaster $tap_master] getWidth]]}]
set eco_area [expr {[info exists eco_area] ? $eco_area : 907.2}]
set eco_width [expr {round($eco_area / $history_height / 0.054) * 0.054}]
set eco_density 35
if {$eco_width > 0} {
  create_blockage -region [list $eco_left $history_margin [expr {$eco_left + $eco_width}] \
    [expr {$history_margin + $history_height}]] -max_density $eco_density
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid with M6 straps symmetric about the centre line, so that R0 and MX copies
# present the same straps to the top. Straps alternate VDD and VSS every half pitch, one of
# them on the centre line, from the lowest step clear of the pin strip up to its mirror. Each
# net gets its own count, since the last pair of a plain pitch would overhang the mirror.
set strap_pitch 5.4
set m6_width 0.288
set strap_step [expr {$strap_pitch / 2}]
set m6_offset [expr {fmod($core_height / 2, $strap_step)}]
if {$m6_offset < $pin_access_depth + $m6_width} { set m6_offset [expr {$m6_offset + $strap_step}] }
set m6_steps [expr {round(($core_height - 2 * $m6_offset) / $strap_step)}]
if {$m6_steps % 2} { error "floorplan: M6 straps at $m6_offset um take an odd $m6_steps steps" }
puts [format "floorplan: %d M6 straps from %.3f to %.3f um" \
  [expr {$m6_steps + 1}] $m6_offset [expr {$core_height - $m6_offset}]]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.8
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset $m6_offset \
  -number_of_straps [expr {$m6_steps / 2 + 1}] -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch \
  -offset [expr {$m6_offset + $strap_step}] -number_of_straps [expr {$m6_steps / 2}] -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the memories' M4 supply pins from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
add_pdn_connect -grid memories -layers {M4 M5}
pdngen
check_macros $macro_orientations

# Free M5 tracks along the south edge between the two memories' channels, or from the
# west edge's channel where the history memories stand away from the pins
set pin_left [expr {$history_place eq "north" ? $pin_channel : $history_width + $pin_channel}]
set pin_right [expr {$core_width - $steering_width - $pin_channel}]
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $pin_layer} {
        lappend blocked [list [microns [$shape xMin]] [microns [$shape xMax]]]
      }
    }
  }
}
set reference_right [expr {$pin_reference_width - $steering_width - $pin_channel}]
set reference_tracks {}
for {set x [expr {0.012 + ceil(($pin_left - 0.012) / 0.048) * 0.048}]} {$x <= max($pin_right, $reference_right)} {set x [expr {$x + 0.048}]} {
  set free 1
  foreach span $blocked {
    if {$x > [lindex $span 0] - 0.12 && $x < [lindex $span 1] + 0.12} { set free 0 }
  }
  if {$free} { lappend reference_tracks $x }
}
set tracks [lmap x $reference_tracks { expr {$x <= $pin_right ? $x : [continue]} }]
set reference_tracks [lmap x $reference_tracks { expr {$x <= $reference_right ? $x : [continue]} }]

# Order the pins west to east as the column registers feed them
set pin_groups {
  {rst_n bc_valid bc_close bc_query bc_prb_first bc_dir bc_group bc_power bc_weight}
  {clk}
  {rb_valid rb_data rb_rvalid rb_rdata}
  {am_valid am_dir am_energy am_cap_valid am_cap slice_id}
  {scan_en test_mode scan_in scan_out}
}
set ordered {}
foreach group $pin_groups {
  foreach port $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${port}\\\[(\[0-9\]+)\\\]$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} { error "floorplan: no port $port" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ordered [lindex $bit 1] }
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "floorplan: ports missing from the pin order: $missing"
}

# Spread the pins evenly over the free tracks of the reference outline. Pins past the
# narrower edge move west, each at least two tracks from the next.
set count [llength $ordered]
set spacing [expr {double([llength $reference_tracks] - 1) / ($count - 1)}]
if {$spacing < 2} { error "floorplan: $count pins need more than [llength $reference_tracks] free tracks" }
set slots {}
for {set i 0} {$i < $count} {incr i} { lappend slots [expr {round($i * $spacing)}] }
set limit [expr {[llength $tracks] - 1}]
for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
  set slot [expr {min([lindex $slots $i], $limit)}]
  lset slots $i $slot
  set limit [expr {$slot - 2}]
}
if {[lindex $slots 0] < 0} { error "floorplan: $count pins need more than [llength $tracks] free tracks" }
set pin_length 0.24
set moved 0
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $tracks [lindex $slots $i]]
  if {$x != [lindex $reference_tracks [expr {round($i * $spacing)}]]} { incr moved }
  place_pin -pin_name [lindex $ordered $i] -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
puts [format "floorplan: %d pins on %s from %.2f to %.2f um, one in %.1f tracks, %d moved west of their place on a %.3f um outline" \
  $count $pin_layer $pin_left $pin_right $spacing $moved $pin_reference_width]

# Keep the slice's own wires out of a strip along the pins, on the pin layer between
# the pins and on the layers beside it throughout, so that the top's router may land
# its vias on the pins. The abstract opens the pins in the same strip, a track less wide.
set strip_left [expr {$pin_left - 2 * $pin_access_margin}]
set strip_right [expr {$pin_right + 2 * $pin_access_margin}]
foreach layer $pin_access_layers {
  create_obstruction -region [list $strip_left 0 $strip_right $pin_access_depth] -layer $layer
}
set column [expr {0.012 + $pin_column_margin + 0.048}]
set left $strip_left
foreach x [lsort -real [lmap name $ordered { microns [[[$block findBTerm $name] getBBox] xCenter] }]] {
  if {$x - $column - $left > 0.024} {
    create_obstruction -region [list $left 0 [expr {$x - $column}] $pin_access_depth] -layer $pin_layer
  }
  set left [expr {$x + $column}]
}
create_obstruction -region [list $left 0 $strip_right $pin_access_depth] -layer $pin_layer

# Swap in scan flip-flops and tie their supplies
swap_scan_flops scan_en
global_connect
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

check_supplies -floorplanning
report_design_area
save_stage 2_floorplan
