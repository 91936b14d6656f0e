# Top level settings of the derivative for the 4.5:1 strip

source [file join [file dirname [info script]] .. exc_top setup.tcl]

# The head keeps release 1.2's area over the lower top, 7,657 um2 over 152.82 um, on the
# 1.728 um step
set held_head_width 50.112

# Three rows of each rail's bumps fit the lower top, the VDD row at y = 142.5 um only at
# 225 slice rows or more
set bump_counts {VSS 39 VDD 39}

# Release 1.2's pins in their order on each edge, moved down with the band
set pin_table [file join [file dirname [info script]] pins.tcl]

# The band sits 24.3 um lower than at release 1.2, nine steps of the M6 straps, but the pins
# move 24.384 um, the nearest whole number of M4 and M6 tracks. The straps move the other
# 0.084 um down with them, so that each M6 pin keeps its distance from its straps. With the
# straps at 1.0 um the router left two spacing faults between pins and straps at the west edge.
set m6_strap_offset 0.916

# The strip's outline, about 4.5:1
set outline_ratio_bounds {4.3 4.7}

# Spare groups in the head, along the band and in the tail, within 40 um of every cell of the
# spine, 5 um of it left for the spread of legalization. The tail holds the register interface
# and the transfer, whose paths from the AXI side keep little slack, so it takes a group every
# 25 um: a change there finds its spares beside the registers it reads and writes.
source $flow_dir/lib/spares.tcl
set spare_tail_box {651.456 0 662.256 152.82}
set spare_regions [list {0 0 43.632 152.82 2 4} {50.112 62.37 651.456 90.45 15 1} [concat $spare_tail_box 1 6]]
set spare_reach 35

# The west inputs' extra hold margin of the routed repair. With 5 ps, flat timing of the
# base with spares read the ingest's port paths 1.8 ps short at the fast corner.
set port_hold_extra 10

# Repair slew to 300 ps where the limit is 320, on the global routes and again on the extracted
# wires. At the limit itself a 171 um band wire between two slew buffers came out at 328 ps on
# the sign-off's extraction, and a hold buffer that the routed repair put at the end of another
# loaded it to 326 ps, while the flow's own extraction read both under 320.
set routed_design_repair {}
set layout_max_transition 300
