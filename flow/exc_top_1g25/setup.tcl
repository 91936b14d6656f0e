# Top level settings of the speed grade at 1.25 GHz

source [file join [file dirname [info script]] .. exc_top_strip setup.tcl]

# Sign-off holds the registers on port paths within 40 ps of the mean at 800 ps, 5% of the
# period, so both of the flow's rules come down by 10 ps
set port_move_bound 25
set port_spread_bound 30

# The band is 48 um longer for the wider slices, so it takes a sixteenth group, and the
# tail's six groups move east with the tail
set spare_tail_box {699.408 0 710.208 152.82}
set spare_regions [list {0 0 43.632 152.82 2 4} {50.112 62.37 699.408 90.45 16 1} [concat $spare_tail_box 1 6]]

# Release 1.2's pins in their order, the east ones on the longer top's east edge
set pin_table [file join [file dirname [info script]] pins.tcl]

# At 800 ps the long paths from the columns to the argmax trees and from the head to the tail
# miss by up to 200 ps on the placed wires before any repair, so placement repairs setup too
set placed_setup_margin 0

# Three rows of each rail's bumps, 14 a row over the longer top
set bump_counts {VSS 42 VDD 42}

# Hold margins. The clock stage repairs on placement estimates, and every class of path gained
# slack from it to the end (1.4's ports 24.7 to 34.3 ps at the median), so it only mends misses
# beyond 10 ps and leaves the margin to the routed repair on extracted wires: 5 ps there, as in
# the last repair and the slice, and 20 ps on the west inputs, which flat timing reads about
# 5 ps short of the top alone. On the first grade top this cut the hold buffers from 2,052 to
# 1,573 with hold met (record 21).
set hold_margin -10
set routed_hold_margin 5
set port_hold_extra 15
