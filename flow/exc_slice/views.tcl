# Direction slice views for the top

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# Copy the constraints without set_driving_cell, since the model would count the
# driver of the clock port into every arc and the top would read hold too kindly
set sdc $views/exc_slice_$corner.sdc
set source [open $sdc_func]
set target [open $sdc w]
set skipping 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} { set skipping 1 }
  if {!$skipping} { puts $target $line }
  if {$skipping && ![regexp {\\\s*$} $line]} { set skipping 0 }
}
close $source
close $target

# Write one corner alone, so that its clock-to-output delays are its own
read_libraries $corner
read_db $results/3_place.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name exc_slice_$corner $views/exc_slice_$corner.lib
puts "views: wrote $views/exc_slice_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/exc_slice.lef
  puts "views: wrote $views/exc_slice.lef"
}
