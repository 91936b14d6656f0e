# Direction slice settings of the derivative for the 4.5:1 strip

source [file join [file dirname [info script]] .. exc_slice setup.tcl]

# History memory as two 256x64 halves
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef]
set memory_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib]
set macro_libs [dict create slow $memory_libs fast $memory_libs typ $memory_libs]
set history_master fakeram_256x64
set macro_orientations [dict create $history_master MY $steering_master R0]
set history_place north

# Floorplan
# A slice of n rows keeps both edges at release 1.2's phase of the top's M6 straps only
# when n ends in 9, and below 225 rows the top loses its highest VDD bump row. At 229 rows
# (61.83 um) the same cells, taps and memories fill 52.0% of 148.176 um.
set rows 229
set outline_width 148.176
set pin_reference_width 148.176

# Spare groups
# Thirty grid points less those on the memories leave 25 groups, about 2% of the cells. The
# placement adds a group wherever a cell stands more than the reach from every point, 5 um
# inside the 30 um that the groups must keep, for the spread of legalization.
source $flow_dir/lib/spares.tcl
set spare_regions {{0 0 148.176 61.83 10 3}}
set spare_reach 25
