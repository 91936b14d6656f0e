# Direction slice settings of the speed grade at 1.25 GHz

source [file join [file dirname [info script]] .. exc_slice_strip setup.tcl]

# Floorplan
# The slice keeps 229 rows for the top's strap phase and widens for the gain logic, now in
# the RTL, and the sizing for 800 ps. The pins keep their order, spread over the longer edge.
set outline_width 159.84
set pin_reference_width $outline_width

# The gain logic is in the first synthesis, so no strip is kept at low density for an ECO:
# later fixes take the spare groups
set eco_area 0

# Spare groups over the wider outline
set spare_regions [list [list 0 0 $outline_width 61.83 10 3]]
