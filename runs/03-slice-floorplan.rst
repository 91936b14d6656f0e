Slice, first floorplan and placement
====================================

This run took the synthesized ``exc_slice`` (20,699 cells) through floorplan, power grid, scan swap, global
placement, chain stitching and detailed placement, with ``make slice-place``. It fixed the rules for the slice's
outline and the pin order that the top builds on.

Outline
-------

The height is the 84.0 um history memory plus 3.36 um of rows above and below it, 90.72 um or 336 rows. The
width follows from 52% utilization of the cells after the scan swap and both memories:

========================================  ============
Cells after the scan swap                 3,253.2 um2
Memories (16.72 x 84.0 and 16.72 x 21.6)  1,765.6 um2
Width at 52% over 90.72 um                106.39 um
Rounded up to 0.432 um                    106.704 um
========================================  ============

The step of 0.432 um is 8 sites and 9 M5 tracks. The width follows each new synthesis until the outline is
frozen. The history memory is mirrored (MY), so that its pins, which all lie on one edge, face the logic to the
east. The steering memory stays in R0 in the south-east corner, its pins toward the MAC lanes to the west. Both
stand at the die's edges, so no row beside them is short. The 226 signal pins lie on M5 along the south edge
between the two memories' pin channels (18.88 to 87.82 um), about one on every sixth M5 track, in the order
broadcast, clock, register bus, returns and test. The M6 straps of the grid lie symmetric about the centre line
(33 straps, each with a mirror of the same net), so an MX copy presents the same straps to the top as an R0
copy.

Results
-------

The placer kept the 10.8 um ECO strip beside the history memory empty, below its 35% limit. The scan swap
turned all 4,033 flip-flops into SDFH cells, which the stitching split into four chains of 1,008 or 1,009
flip-flops (1,507 to 1,660 um of wire each). The report at the slow corner, in functional mode with the
constraints' derates and uncertainty and ideal clocks:

::

  worst slack max 43.533
  tns max 0.000
  worst slack min -10.273
  Design area 5111 um^2 53% utilization.

======================  ======================  ===============================
Figure                  Result                  Target
======================  ======================  ===============================
Die                     106.704 x 90.720 um
Utilization             52.8%                   52 +/- 2%
Setup WNS, TNS          +43.5 ps, 0 ps          no worse than -50 ps
Hold WNS, ideal clock   -10.3 ps                repaired after the clock tree
SLVT cells              457 of 21,489 (2.1%)    at most 35% over the block
Taps, end caps          483, 672
======================  ======================  ===============================

The worst paths end in the MAC lanes' group sums and products (``u_mac_lanes.port_re[0][0]`` to
``u_mac_lanes.group_re[21]``, then ``u_mac_lanes.g_port[0].product_iq[18]``) and in the energy unit's squares
(``u_energy.square_cross_im[15]``), with 43 to 50 ps to spare. The placed design passes the placement checks,
and the early sign-off run on the placed DEF passed lock, taps, exceptions, constraints and SDC (SIGNOFF
PARTIAL).

Not checked
-----------

The clock tree, routing, the power grid's drop and the rule deck are not run yet. The memories' timing is
typical only and carries the constraints' 10% derate, so every slack here is an estimate. The abstract's
obstructions reach 23 nm below and above the outline, where the strap vias on the outermost rails end, so the
top keeps one row clear around each slice.
