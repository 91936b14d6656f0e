# Direction slice views for the top

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

set corner $::env(CORNER)
set views $::env(VIEWS)
set final $::env(FINAL)
file mkdir $views

# Copy the constraints without set_driving_cell, since the model would count the
# driver of the clock port into every arc and the top would read hold too kindly
set sdc [filter_sdc $sdc_func $views/exc_slice_$corner.sdc set_driving_cell]

# Write one corner alone, so that its clock-to-output delays are its own
set ::clock_tree_built 1
read_libraries $corner
read_db $final/$design.odb
read_spef $final/${design}_$corner.spef
read_constraints $sdc
write_timing_model -library_name exc_slice_$corner $views/exc_slice_$corner.lib
puts "views: wrote $views/exc_slice_$corner.lib"

# Block every layer in use over the whole slice, so that the top's grid stays off it,
# and open the pins and the strip beside them that the floorplan keeps free
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/exc_slice.lef
  open_pins_in_abstract $views/exc_slice.lef $pin_layer $pin_access_layers 0.2 $pin_column_margin \
    $pin_access_margin
  puts "views: wrote $views/exc_slice.lef"
}
